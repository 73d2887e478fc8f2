#!/usr/bin/env python3
# ==============================================================
# virus_summary.py  toggle rates and power of the virus window
# ==============================================================

import argparse
import datetime
import os
import sys
import tomllib
from collections import defaultdict

SMP_PERIOD_NS = 10.0


def fail(text):
    print(f"virus_summary: {text}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------
# VCD reading
# --------------------------------------------------------------

def read_header(handle):
    scopes = []
    variables = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width = int(words[2])
            code = words[3]
            name = words[4]
            # Escaped netlist names keep their dots, so they split like scopes
            path = scopes + name.lstrip("\\").split(".")
            variables.setdefault(code, {"width": width, "paths": []})["paths"].append(path)
        elif words[0] == "$timescale":
            unit = " ".join(words[1:]).replace("$end", "").strip()
            if unit not in ("1ps", "1 ps"):
                fail(f"timescale {unit} is not 1ps")
        elif words[0] == "$enddefinitions":
            return variables
    fail("no $enddefinitions in the VCD")


def value_of(text):
    if any(c not in "01" for c in text):
        return 0
    return int(text, 2) if text else 0


def find_code(variables, *suffix):
    for code, entry in variables.items():
        for path in entry["paths"]:
            if tuple(path[-len(suffix):]) == suffix and "dut" in path:
                return code
    return None


# --------------------------------------------------------------
# Sign-off power settings
# --------------------------------------------------------------

def power_settings(path):
    # The [power] table of a sign-off configuration and of the files that it includes
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    power = dict(settings.get("power", {}))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        power.update(power_settings(name))
    return power


# --------------------------------------------------------------
# Units
# --------------------------------------------------------------

def unit_of(path):
    # (level, partition, unit) from a path below dut
    if "dut" not in path:
        return None
    below = path[path.index("dut") + 1:]
    if len(below) >= 2 and below[0].startswith("u_partition"):
        unit = below[1] if len(below) >= 3 and below[1].startswith("u_") else "(own nets)"
        return ("partition", below[0], unit)
    unit = below[0] if len(below) >= 2 and below[0].startswith("u_") else "(own nets)"
    return ("top", "rasterizer", unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--power-top", required=True)
    parser.add_argument("--power-partition", required=True)
    parser.add_argument("--config-top", required=True)
    parser.add_argument("--config-partition", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    window_ps = (int(round(args.from_ns * 1000)), int(round(args.to_ns * 1000)))
    cycles = (args.to_ns - args.from_ns) / SMP_PERIOD_NS
    if cycles <= 0:
        fail("empty window")

    with open(args.vcd) as handle:
        variables = read_header(handle)
        if not variables:
            fail("the VCD holds no signals")

        # Workload probes, sampled just before each rising edge of clk_smp
        clock = find_code(variables, "dut", "clk_smp")
        if clock is None:
            fail("no dut.clk_smp in the VCD")
        probes = {}
        for p in range(4):
            partition = f"u_partition{p}"
            for port in ("seg_valid", "seg_ready", "seg_row_low", "seg_row_high"):
                probes[(partition, port)] = find_code(variables, "dut", partition, port)
            for b in range(4):
                for port in ("write_enable", "write_address", "write_data", "read_enable", "read_address", "read_data"):
                    probes[(partition, f"u_bank{b}", port)] = find_code(
                        variables, "dut", partition, f"u_bank{b}", "u_sram", port)
        for k in range(4):
            probes[(f"u_capture_ram{k}", "write_enable")] = find_code(
                variables, "dut", "u_capture_control", f"u_capture_ram{k}", "write_enable")
        missing = [key for key, code in probes.items() if code is None]
        if missing:
            fail(f"{len(missing)} workload signals are not in the VCD, the first {'.'.join(missing[0])}")

        current = {}
        toggles = defaultdict(int)
        edges = 0
        handshakes = defaultdict(int)
        one_stripe = defaultdict(int)
        capture_writes = defaultdict(int)
        capture_words = 0
        bank_writes = defaultdict(int)
        carry_bits = []
        values_before = []
        values_after = []
        unchanged = 0
        unknown = 0
        # Last value seen of each bank word, from its reads and writes, and the read in flight
        shadow = defaultdict(dict)
        read_pending = {}
        time = None
        pending = []
        first_time = None
        last_time = None

        def bank_edge(bank, counting):
            # The macro reads on one edge and shows the word until the next, so a read is
            # resolved at the following edge, ahead of that edge's write.
            nonlocal unchanged, unknown
            words = shadow[bank]
            if bank in read_pending:
                words[read_pending.pop(bank)] = current.get(probes[bank + ("read_data",)], 0)
            if current.get(probes[bank + ("write_enable",)], 0):
                address = current.get(probes[bank + ("write_address",)], 0)
                word = current.get(probes[bank + ("write_data",)], 0)
                if counting:
                    bank_writes[bank] += 1
                    old = words.get(address)
                    for shift in (0, 16):
                        after = (word >> shift) & 0xFFFF
                        if old is None:
                            unknown += 1
                            continue
                        before = (old >> shift) & 0xFFFF
                        if after == before:
                            unchanged += 1
                        else:
                            carry_bits.append(bin(after ^ before).count("1"))
                            values_before.append(before)
                            values_after.append(after)
                words[address] = word
            if current.get(probes[bank + ("read_enable",)], 0):
                read_pending[bank] = current.get(probes[bank + ("read_address",)], 0)

        def settle():
            nonlocal edges, capture_words
            clock_rises = False
            for code, value in pending:
                if code == clock and current.get(code, 0) == 0 and value == 1:
                    clock_rises = True
            in_window = time is not None and window_ps[0] < time <= window_ps[1]
            if clock_rises:
                for p in range(4):
                    for b in range(4):
                        bank_edge((f"u_partition{p}", f"u_bank{b}"), in_window)
            if clock_rises and in_window:
                edges += 1
                for p in range(4):
                    partition = f"u_partition{p}"
                    valid = current.get(probes[(partition, "seg_valid")], 0)
                    ready = current.get(probes[(partition, "seg_ready")], 0)
                    if valid and ready:
                        handshakes[partition] += 1
                        low = current.get(probes[(partition, "seg_row_low")], 0)
                        high = current.get(probes[(partition, "seg_row_high")], 0)
                        if low // 8 == high // 8:
                            one_stripe[partition] += 1
                enables = [current.get(probes[(f"u_capture_ram{k}", "write_enable")], 0) for k in range(4)]
                for k in range(4):
                    capture_writes[k] += enables[k]
                if (enables[0] and enables[1]) or (enables[2] and enables[3]):
                    capture_words += 1
            for code, value in pending:
                old = current.get(code)
                if old is not None and old != value and in_window:
                    toggles[code] += bin(old ^ value).count("1")
                current[code] = value
            pending.clear()

        for line in handle:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                settle()
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                last_time = time
            elif head in "01xzXZ":
                pending.append((line[1:].strip(), 1 if head == "1" else 0))
            elif head == "b":
                bits, code = line[1:].split()
                pending.append((code, value_of(bits)))
            elif head == "r":
                continue
            else:
                fail(f"unparsed VCD line: {line.strip()[:60]}")
        settle()

    if first_time is None or first_time > window_ps[0] + 1000 or last_time < window_ps[1] - SMP_PERIOD_NS * 1000:
        fail(f"the VCD spans {first_time} to {last_time} ps, not the window {window_ps[0]} to {window_ps[1]} ps")
    if abs(edges - cycles) > 1:
        fail(f"{edges} rising edges of clk_smp in a window of {cycles:.1f} cycles")

    # Rates by unit and by level; a net counts once in each group that it reaches
    groups = defaultdict(set)
    for code, entry in variables.items():
        for path in entry["paths"]:
            unit = unit_of(path)
            if unit is None:
                continue
            level, instance, name = unit
            groups[("unit", level, name)].add(code)
            groups[("instance", level, instance)].add(code)
            groups[("level", level)].add(code)

    def rate(codes):
        bits = sum(variables[c]["width"] for c in codes)
        count = sum(toggles[c] for c in codes)
        return bits, count, (count / (bits * cycles) if bits else 0.0)

    lines = []
    add = lines.append
    add("Virus activity summary")
    add("")
    add("Generated by tests/handoff/virus_summary.py through make virus-activity, not edited.")
    add("")
    add(f"Source           {args.source}")
    add(f"Window           {args.from_ns:.0f} ns to {args.to_ns:.0f} ns ({cycles:.0f} clk_smp cycles at {SMP_PERIOD_NS:.0f} ns)")
    add(f"Run log          {os.path.basename(args.log)}")
    add(f"Activity file    {os.path.basename(args.vcd)} ({os.path.getsize(args.vcd) / 1e6:.1f} MB)")
    add("")
    add("Toggle rate is the number of bit transitions per bit and clk_smp cycle (a clock is 2.0).")
    add("A net that joins two units counts in both, and once in its level.")
    add("")
    add("Workload in the window")
    add("")
    add(f"{'Partition':<16}{'segments':>10}{'per cycle':>11}{'one stripe':>12}")
    for p in range(4):
        partition = f"u_partition{p}"
        count = handshakes[partition]
        add(f"{partition:<16}{count:>10}{count / edges:>11.3f}{one_stripe[partition]:>12}")
    add("")
    add(f"{'Capture RAM':<16}{'writes':>10}{'per cycle':>11}")
    for k in range(4):
        add(f"{'u_capture_ram' + str(k):<16}{capture_writes[k]:>10}{capture_writes[k] / edges:>11.3f}")
    add(f"{'64-bit words':<16}{capture_words:>10}{capture_words / edges:>11.3f}")
    add("")
    add(f"{'Bank writes':<16}{'bank 0':>10}{'bank 1':>10}{'bank 2':>10}{'bank 3':>10}{'per bank and cycle':>20}")
    for p in range(4):
        partition = f"u_partition{p}"
        counts = [bank_writes[(partition, f"u_bank{b}")] for b in range(4)]
        add(f"{partition:<16}" + "".join(f"{count:>10}" for count in counts) + f"{sum(counts) / edges / 4:>20.3f}")
    total_writes = sum(bank_writes.values())
    add(f"{'all 16 banks':<16}{total_writes:>40}{total_writes / edges / 16:>20.3f}")
    add("")
    add("A counter of a written word is an increment when its value changes, and its carry length is the")
    add("number of its bits that change.")
    add("")
    add(f"Increments       {len(carry_bits)} in {total_writes * 2} written counters, {unchanged} written back unchanged, "
        f"{unknown} with no earlier value in the VCD")
    if carry_bits:
        add(f"Counter values   {min(values_before)} to {max(values_before)} before an increment, "
            f"{min(values_after)} to {max(values_after)} after it")
        add(f"Carry length     {sum(carry_bits) / len(carry_bits):.2f} bits flipped per increment on average, "
            f"{min(carry_bits)} at least, {max(carry_bits)} at most")
    add("")

    # The plan's virus against the window
    segments_met = all(handshakes[f"u_partition{p}"] == edges and
                       one_stripe[f"u_partition{p}"] == handshakes[f"u_partition{p}"] for p in range(4))
    add("Workload against the power virus of the specification")
    add("")
    add(f"One-stripe segment per partition and cycle   {'met' if segments_met else 'not met'}, "
        f"{min(handshakes[f'u_partition{p}'] for p in range(4)) / edges:.3f} segments per cycle in the slowest partition")
    add(f"Capture writes at full rate                  {'met' if capture_words == edges else 'not met'}, "
        f"{capture_words / edges:.3f} words of 64 bits per cycle against 1 "
        f"({sum(capture_writes.values()) / edges:.3f} RAM writes against 2)")
    if carry_bits:
        add(f"Counter carries                              {sum(carry_bits) / len(carry_bits):.2f} bits per "
            f"increment, {min(carry_bits)} at least and {max(carry_bits)} at most")
    else:
        add("Counter carries                              not met, no counter incremented")
    add("")
    add("Toggle rate by level")
    add("")
    add(f"{'Level':<28}{'bits':>9}{'toggles':>13}{'rate':>9}")
    for level in ("top", "partition"):
        bits, count, value = rate(groups[("level", level)])
        add(f"{level + ' (all copies)' if level == 'partition' else level:<28}{bits:>9}{count:>13}{value:>9.4f}")
    for p in range(4):
        bits, count, value = rate(groups[("instance", "partition", f"u_partition{p}")])
        add(f"{'  u_partition' + str(p):<28}{bits:>9}{count:>13}{value:>9.4f}")
    add("")
    for level, title in (("top", "Toggle rate by top-level unit"),
                         ("partition", "Toggle rate by partition unit, four copies together")):
        add(title)
        add("")
        add(f"{'Unit':<28}{'bits':>9}{'toggles':>13}{'rate':>9}")
        names = sorted(key[2] for key in groups if key[0] == "unit" and key[1] == level)
        for name in names:
            bits, count, value = rate(groups[("unit", level, name)])
            add(f"{name:<28}{bits:>9}{count:>13}{value:>9.4f}")
        add("")

    # Power from the sign-off reports, read as they are
    add("Power by level from the sign-off power reports")
    add("")
    reports = (("top", args.power_top), ("partition", args.power_partition))
    totals = {}
    for level, path in reports:
        table = os.path.join(path, "instances.tsv")
        shown = os.path.relpath(table) if not os.path.relpath(table).startswith("..") else table
        if not os.path.isfile(table):
            add(f"{level:<10} no report at {shown}")
            continue
        sums = [0.0, 0.0, 0.0, 0.0]
        macros = 0.0
        count = 0
        with open(table) as handle:
            header = handle.readline().split("\t")
            if header[:2] != ["instance", "cell"]:
                fail(f"unexpected header in {table}")
            for row in handle:
                fields = row.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"unparsed line in {table}: {row.strip()[:60]}")
                values = [float(v) for v in fields[2:]]
                sums = [s + v for s, v in zip(sums, values)]
                if fields[1].startswith("RM_IHPSG13"):
                    macros += values[3]
                count += 1
        totals[level] = sums[3]
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(table), datetime.timezone.utc)
        add(f"{level:<10} {shown} of {stamp:%Y-%m-%d %H:%M} UTC")
        add(f"{level:<10} {count} instances, internal {sums[0] * 1e3:.2f} mW, switching {sums[1] * 1e3:.2f} mW, "
            f"leakage {sums[2] * 1e6:.1f} uW, total {sums[3] * 1e3:.2f} mW, of which SRAM macros {macros * 1e3:.2f} mW")
    if len(totals) == 2:
        add(f"die        top {totals['top'] * 1e3:.2f} mW + 4 x partition {totals['partition'] * 1e3:.2f} mW = "
            f"{(totals['top'] + 4 * totals['partition']) * 1e3:.2f} mW")
    add("")
    for level, path in (("top", args.config_top), ("partition", args.config_partition)):
        power = power_settings(path)
        if "from_ns" in power and "to_ns" in power:
            add(f"The {level}'s sign-off power run ({power.get('workload', 'no workload named')}) takes the window "
                f"from {power['from_ns']} to {power['to_ns']}.")
        else:
            add(f"The {level}'s sign-off power run ({power.get('workload', 'no workload named')}) names no window "
                f"and averages the whole run.")
    add("The top's report gives the partition instances no power, so the die figure adds the")
    add("partition report four times.")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
