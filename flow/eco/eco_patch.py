#!/usr/bin/env python3
# ==============================================================
# eco_patch.py  functional patch from the old and new netlists
# ==============================================================
"""Finds the logic that a new synthesis changes and writes it as a patch.

Both netlists come from netlist_dump.tcl. Registers, macros and ports
are matched by name and their outputs are the shared inputs of a random
simulation. Every input pin of a register, clock gate, macro or block
and every output port of the new netlist is compared with its namesake
in the old one. Where the two differ, the new netlist's fan-in cone of
that pin is copied, back to nets whose values equal an old net's in
every pattern. Nets that are nearly constant in the patterns are never
taken as equal, since a rare difference (a count at its largest value,
say) would hide there.
"""

import argparse
import fnmatch
import re
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS_UNIFORM = 64
WORDS_BIASED = 448
BIASES = [0.5, 0.5, 0.5, 0.75, 0.25, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.997, 0.003, 0.999, 0.001, 1.0, 0.0]
RARE = 48

# --------------------------------------------------------------
# Liberty functions
# --------------------------------------------------------------


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return index


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        body = text[start:group_end(text, start)]
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body
        outputs = {}
        inputs = []
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            pin_body = re.sub(r"\b(timing|internal_power)\s*\(\s*\)\s*\{", "", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            direction = direction.group(1) if direction else ""
            if direction == "output" and pin.group(1) not in outputs:
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction == "input" and pin.group(1) not in inputs:
                inputs.append(pin.group(1))
        cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    return compile(expression.strip(), function, "eval")


# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        current = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "T":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "I":
                current = {"name": fields[1], "master": fields[2], "block": fields[3] == "1",
                           "x": int(fields[4]), "y": int(fields[5]), "pins": {}, "dirs": {}}
                self.cells[fields[1]] = current
            elif fields[0] == "P":
                current["pins"][fields[1]] = fields[3]
                current["dirs"][fields[1]] = fields[2]
                if fields[2] == "OUTPUT":
                    self.drivers[fields[3]] = (current["name"], fields[1])
                else:
                    self.loads[fields[3]].append((current["name"], fields[1]))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.drivers[net] = ("port", port)


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", plain(name))


def kind_of(cell, library):
    master = library.get(cell["master"])
    if cell["block"] or master is None:
        return "block"
    if master["sequential"]:
        return "sequential"
    if not master["outputs"]:
        return "none"
    return "logic"


# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------


def source_vector(key):
    # Bits of one bus share a bias in each biased word, and buses draw
    # theirs independently, so that counts and fields also take values
    # near all zeros and all ones, against each other.
    rng = np.random.default_rng(zlib.crc32(key.encode()))
    group = re.sub(r"\[[0-9]+\]", "", key)
    group_rng = np.random.default_rng(zlib.crc32(group.encode()))
    uniform = rng.integers(0, 2**63, size=WORDS_UNIFORM, dtype=np.uint64) * np.uint64(2) + \
        rng.integers(0, 2, size=WORDS_UNIFORM, dtype=np.uint64)
    biases = np.array(BIASES)[group_rng.integers(0, len(BIASES), size=WORDS_BIASED)]
    bits = rng.random((WORDS_BIASED, 64)) < biases[:, None]
    biased = np.packbits(bits.astype(np.uint8), axis=1, bitorder="little").view(np.uint64)[:, 0]
    return np.concatenate([uniform, biased])


SOURCE_INDEX = {}


def source_bit(key):
    return 1 << SOURCE_INDEX.setdefault(key, len(SOURCE_INDEX))


def simulate(netlist, library, keys, support):
    """Values of every net in the patterns, and in support the set of
    shared inputs (as a bit set) that each net's cone reaches."""
    width = WORDS_UNIFORM + WORDS_BIASED
    zero = np.zeros(width, dtype=np.uint64)
    one = ~zero
    values = {}
    support.clear()

    for port, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = source_vector("port:" + port)
            support[net] = source_bit("port:" + port)

    logic = []
    for cell in netlist.cells.values():
        kind = kind_of(cell, library)
        if kind in ("sequential", "block"):
            for pin, net in cell["pins"].items():
                if cell["dirs"][pin] == "OUTPUT":
                    key = f"out:{keys[cell['name']]}/{pin}"
                    values[net] = source_vector(key)
                    support[net] = source_bit(key)
        elif kind == "logic":
            logic.append(cell)

    pending = {}
    waiting = defaultdict(list)
    ready = []
    for cell in logic:
        inputs = [net for pin, net in cell["pins"].items() if cell["dirs"][pin] != "OUTPUT"]
        missing = {net for net in inputs if net not in values and net in netlist.drivers}
        pending[cell["name"]] = len(missing)
        for net in missing:
            waiting[net].append(cell)
        if not missing:
            ready.append(cell)

    functions = {}
    evaluated = 0
    while ready:
        cell = ready.pop()
        evaluated += 1
        master = library[cell["master"]]
        scope = {"ZERO": zero, "ONE": one}
        reach = 0
        for pin in master["inputs"]:
            net = cell["pins"].get(pin)
            scope[pin] = values.get(net, zero) if net else zero
            reach |= support.get(net, 0)
        for pin, function in master["outputs"].items():
            net = cell["pins"].get(pin)
            if net is None or function is None:
                continue
            code = functions.setdefault(function, compile_function(function))
            result = eval(code, {}, scope)
            values[net] = result if isinstance(result, np.ndarray) else (one if result else zero)
            support[net] = reach
            for later in waiting.pop(net, []):
                pending[later["name"]] -= 1
                if pending[later["name"]] == 0:
                    ready.append(later)
    if evaluated != len(logic):
        stuck = [name for name, count in pending.items() if count > 0][:5]
        raise RuntimeError(f"combinational loop or undriven input near {stuck}")
    return values


def popcount(vector):
    return int(np.unpackbits(vector.view(np.uint8)).sum())


# --------------------------------------------------------------
# Patch
# --------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports that layout rewires (scan), as glob patterns")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)

    def keys_of(netlist):
        keys = {}
        for name, cell in netlist.cells.items():
            kind = kind_of(cell, library)
            keys[name] = register_key(name) if kind == "sequential" else plain(name)
        return keys

    old_keys = keys_of(old)
    new_keys = keys_of(new)
    old_by_key = {key: name for name, key in old_keys.items()}
    for name, cell in old.cells.items():
        if kind_of(cell, library) == "sequential" and list(old_keys.values()).count(old_keys[name]) > 1:
            raise RuntimeError(f"two old registers share the name {old_keys[name]}")

    old_support = {}
    new_support = {}
    old_values = simulate(old, library, old_keys, old_support)
    new_values = simulate(new, library, new_keys, new_support)
    width_bits = 64 * (WORDS_UNIFORM + WORDS_BIASED)

    # A register that the old synthesis merged into another one takes
    # that one's name, when its data, clock and reset equal the other's
    def register_signature(netlist, values, cell):
        parts = []
        for pin in ("D", "CLK", "RESET_B"):
            net = cell["pins"].get(pin)
            vector = values.get(net)
            if vector is None:
                return None
            if pin == "D":
                ones = popcount(vector)
                if min(ones, width_bits - ones) < RARE:
                    return None
            parts.append(vector.tobytes())
        return b"".join(parts)


    aliases = {}
    for _ in range(4):
        old_registers = {}
        for name, cell in old.cells.items():
            if kind_of(cell, library) == "sequential" and "D" in cell["pins"]:
                signature = register_signature(old, old_values, cell)
                if signature is not None:
                    old_registers.setdefault(signature, name)
        found = 0
        for name, cell in new.cells.items():
            if kind_of(cell, library) != "sequential" or new_keys[name] in old_by_key or name in aliases:
                continue
            signature = register_signature(new, new_values, cell)
            entry = signature
            if signature is not None and entry in old_registers:
                aliases[name] = old_registers[entry]
                new_keys[name] = old_keys[old_registers[entry]]
                found += 1
        if not found:
            break
        new_values = simulate(new, library, new_keys, new_support)

    # Old nets by value, rare ones left out
    old_by_value = {}
    for net, vector in old_values.items():
        ones = popcount(vector)
        if min(ones, width_bits - ones) < RARE:
            continue
        if net not in old.drivers:
            continue
        old_by_value.setdefault(vector.tobytes(), net)

    # A net whose cone reaches a register that only the new netlist has
    # never stands for an old net, however the patterns fall, so that a
    # widened function is always copied
    new_only = 0
    old_sources = set()
    for name, cell in old.cells.items():
        if kind_of(cell, library) in ("sequential", "block"):
            for pin in cell["pins"]:
                if cell["dirs"][pin] == "OUTPUT":
                    old_sources.add(f"out:{old_keys[name]}/{pin}")
    old_sources.update("port:" + port for port, (direction, _) in old.ports.items() if direction == "INPUT")
    for key, index in SOURCE_INDEX.items():
        if key not in old_sources:
            new_only |= 1 << index

    def widened(new_net):
        return bool(new_support.get(new_net, 0) & new_only)

    def same(new_net, old_net):
        a = new_values.get(new_net)
        b = old_values.get(old_net)
        return a is not None and b is not None and np.array_equal(a, b) and not widened(new_net)

    # Observation points
    changed = []
    new_cells = []
    for name, cell in new.cells.items():
        kind = kind_of(cell, library)
        if kind not in ("sequential", "block"):
            continue
        if name in aliases:
            continue
        key = new_keys[name]
        old_name = old_by_key.get(key)
        if old_name is None:
            new_cells.append(name)
            continue
        for pin, net in cell["pins"].items():
            if cell["dirs"][pin] == "OUTPUT":
                continue
            old_net = old.cells[old_name]["pins"].get(pin)
            if old_net is None or not same(net, old_net):
                changed.append((name, old_name, pin))
    changed_ports = []
    for port, (direction, net) in new.ports.items():
        if direction != "OUTPUT" or any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port):
            continue
        old_port = old.ports.get(port)
        if old_port is None:
            raise RuntimeError(f"port {port} is not in the old netlist")
        if not same(net, old_port[1]):
            changed_ports.append(port)

    # Cone copy
    resolved = {}
    copies = []
    counter = [0]

    def resolve(net):
        if net in resolved:
            return resolved[net]
        driver = new.drivers.get(net)
        if driver is None:
            raise RuntimeError(f"new net {net} has no driver")
        cell_name, pin = driver
        if cell_name == "port":
            # Behind its input buffer, where the port has one
            port_net = old.ports[pin][1]
            loads = old.loads.get(port_net, [])
            reference = "old:" + port_net
            if len(loads) == 1:
                buffer = old.cells[loads[0][0]]
                outputs = library.get(buffer["master"], {}).get("outputs", {})
                if list(outputs.values()) == ["A"]:
                    reference = "old:" + buffer["pins"][list(outputs)[0]]
        else:
            cell = new.cells[cell_name]
            kind = kind_of(cell, library)
            vector = new_values[net]
            ones = popcount(vector)
            function = library.get(cell["master"], {}).get("outputs", {}).get(pin)
            if kind in ("sequential", "block"):
                old_name = aliases.get(cell_name) or old_by_key.get(new_keys[cell_name])
                if old_name is not None:
                    reference = "old:" + old.cells[old_name]["pins"][pin]
                else:
                    reference = f"reg:{plain(cell_name)}/{pin}"
            elif cell["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
                reference = "tie1" if cell["master"] == "sg13g2_tiehi" else "tie0"
            elif min(ones, width_bits - ones) >= RARE and not widened(net) and vector.tobytes() in old_by_value:
                reference = "old:" + old_by_value[vector.tobytes()]
            elif kind == "logic" and function == "A":
                # Buffers are not copied, since repair sizes the new nets
                reference = resolve(cell["pins"]["A"])
            else:
                counter[0] += 1
                reference = f"new:eco_net_{counter[0]}"
                resolved[net] = reference
                inputs = {}
                for cell_pin, cell_net in cell["pins"].items():
                    if cell["dirs"][cell_pin] != "OUTPUT":
                        inputs[cell_pin] = resolve(cell_net)
                outputs = {cell_pin: (reference if cell_net == net else None)
                           for cell_pin, cell_net in cell["pins"].items() if cell["dirs"][cell_pin] == "OUTPUT"}
                copies.append({"source": plain(cell_name), "master": cell["master"],
                               "inputs": inputs, "outputs": outputs})
        resolved[net] = reference
        return reference

    lines = []
    connects = []
    for name, old_name, pin in changed:
        reference = resolve(new.cells[name]["pins"][pin])
        connects.append(f"connect {old_name} {pin} {reference}")
    ports = []
    for port in changed_ports:
        ports.append(f"port {port} {resolve(new.ports[port][1])}")
    flops = []
    for name in new_cells:
        cell = new.cells[name]
        flops.append(f"flop {plain(name)} {cell['master']}")
        for pin, net in sorted(cell["pins"].items()):
            if cell["dirs"][pin] == "OUTPUT":
                flops.append(f"  out {pin} reg:{plain(name)}/{pin}")
            else:
                flops.append(f"  pin {pin} {resolve(net)}")

    # A copied cell output that nothing resolved (a second output) stays open
    for index, copy in enumerate(copies, 1):
        copy["name"] = f"eco_cell_{index}"
        lines.append(f"cell {copy['name']} {copy['master']} {copy['source']}")
        for pin, reference in sorted(copy["inputs"].items()):
            lines.append(f"  pin {pin} {reference}")
        for pin, reference in sorted(copy["outputs"].items()):
            if reference:
                lines.append(f"  out {pin} {reference}")

    with open(args.patch, "w") as handle:
        handle.write("# Functional patch written by flow/eco/eco_patch.py\n")
        for line in lines + flops + connects + ports:
            handle.write(line + "\n")

    masters = defaultdict(int)
    for copy in copies:
        masters[copy["master"]] += 1
    with open(args.report, "w") as handle:
        handle.write("Functional patch (eco_patch.py)\n")
        handle.write(f"patterns: {width_bits}, nets with fewer than {RARE} ones or zeros are never matched\n")
        handle.write(f"changed register, gate and macro pins: {len(changed)}\n")
        for name, old_name, pin in changed:
            handle.write(f"  {plain(old_name)}/{pin}\n")
        handle.write(f"changed output ports: {len(changed_ports)}\n")
        for port in changed_ports:
            handle.write(f"  {port}\n")
        handle.write(f"registers that the old netlist holds merged into another: {len(aliases)}\n")
        for name, old_name in sorted(aliases.items()):
            handle.write(f"  {plain(name)} = {plain(old_name)}\n")
        handle.write(f"new registers: {len(new_cells)}\n")
        for name in new_cells:
            handle.write(f"  {plain(name)} {new.cells[name]['master']}\n")
        handle.write(f"copied logic cells: {len(copies)}\n")
        for master in sorted(masters):
            handle.write(f"  {master:<22} {masters[master]}\n")
    print(open(args.report).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
