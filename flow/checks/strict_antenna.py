# ==============================================================
# strict_antenna.py  verdict on the strict antenna run of one level
# ==============================================================
# Reads the report database that the strict copy of the kit's antenna
# deck wrote for one GDS, and its log. The copy counts a driver or a
# diode only from the metal layer that joins it to the gate, so a
# gate's cumulative ratio is the sum over the layers below that join.
#
# Every marker is one gate. A gate whose largest cumulative metal ratio
# is at most the limit passes; one above the limit but at most the
# standing ratio stands and is listed as such; one above that fails.
# A marker of any other rule (poly, contact, via, diode size, diode
# well) fails. With a database (run under openroad -python) and the
# GDS, each gate is named by the instance around it and the input pin
# that its metal reaches (gate_pins.py), with the pin's net.
#
# The verdict fails when the log does not show the deck's last rule,
# when the report is missing or unreadable, or when a value in it does
# not parse.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report database (.lyrdb) of the run")
parser.add_argument("--log", required=True, help="log of the run")
parser.add_argument("--top", required=True, help="top cell of the GDS")
parser.add_argument("--limit", type=float, required=True, help="ratio of rule Ant.b")
parser.add_argument("--stand", type=float, required=True, help="largest ratio that may stand")
parser.add_argument("--database", help="final .odb of the level, to name the gates")
parser.add_argument("--gds", help="the GDS that was read, to trace the gates to their pins")
parser.add_argument("--out", required=True, help="verdict file")
arguments = parser.parse_args()

lines = []


def say(text):
    lines.append(text)
    print(text)


def finish(status):
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(status)


def fail(text):
    say(f"FAIL  {text}")
    say("STRICT ANTENNA FAIL")
    finish(1)


# The run must have reached the deck's last rule
try:
    with open(arguments.log) as log_file:
        log_text = log_file.read()
except OSError as error:
    fail(f"no log of the run: {error}")
if "Executing rule Ant.i" not in log_text:
    fail(f"{arguments.log} does not reach rule Ant.i: the run did not finish")
if re.search(r"^(ERROR|.*\bError\b)", log_text, re.MULTILINE):
    fail(f"{arguments.log} reports an error")

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {arguments.report} unreadable: {error}")

top_cell = root.findtext("top-cell")
if top_cell != arguments.top:
    fail(f"report is of top cell {top_cell}, not {arguments.top}")

POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
CUMULATIVE = ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# One entry per gate polygon and cell
gates = {}
others = []
items = root.find("items")
if items is None:
    fail("report has no items section")
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell")
    multiplicity = item.findtext("multiplicity")
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = POLYGON.match(text)
        if match:
            points = [tuple(float(number) for number in point.split(","))
                      for point in match.group(1).split(";")]
            polygon = tuple(points)
            continue
        match = VALUE.match(text)
        if match:
            try:
                values[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"value {text!r} of {category} does not parse")
            continue
        fail(f"value {text!r} of {category} does not parse")
    if polygon is None:
        fail(f"marker of {category} without a polygon")
    if not category.startswith("Ant.b_"):
        others.append((category, cell, multiplicity, polygon))
        continue
    key = (cell, polygon)
    gate = gates.setdefault(key, {"cell": cell, "multiplicity": multiplicity, "polygon": polygon,
                                  "ratios": {}})
    for name, ratio in values.items():
        gate["ratios"][name] = ratio

# Largest cumulative ratio of each gate, and the first layer above the limit
rows = []
for gate in gates.values():
    ratios = gate["ratios"]
    cumulative = [ratios.get(name) for name in CUMULATIVE]
    known = [(ratio, layer) for ratio, layer in zip(cumulative, LAYERS) if ratio is not None]
    if not known:
        fail(f"gate at {gate['polygon'][0]} in {gate['cell']} has no cumulative ratio")
    worst = max(ratio for ratio, layer in known)
    worst_layer = next(layer for ratio, layer in known if ratio == worst)
    first = next((layer for ratio, layer in known if ratio > arguments.limit), worst_layer)
    xs = [point[0] for point in gate["polygon"]]
    ys = [point[1] for point in gate["polygon"]]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    rows.append({"worst": worst, "layer": worst_layer, "first": first, "cell": gate["cell"],
                 "multiplicity": gate["multiplicity"], "centre": centre})
rows.sort(key=lambda row: -row["worst"])


# Names from the database: the instance around the gate, and the input
# pin that gate_pins.py traces it to through the metal, with the pin's
# net. Where no pin is traced, the nearest input pin by distance is
# named as such.
def name_gates(rows):
    import json
    import os
    import subprocess

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    requests = []
    for row in rows:
        row["name"] = "(no instance)"
        if row["cell"] != arguments.top:
            row["name"] = (f"(inside cell {row['cell']}, in its coordinates, report multiplicity "
                           f"{row['multiplicity']})")
            continue
        x = round(row["centre"][0] * dbu)
        y = round(row["centre"][1] * dbu)
        for inst in block.getInsts():
            box = inst.getBBox()
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                continue
            transform = inst.getTransform()
            pins = []
            nearest = None
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getNet() is None:
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for shape in mpin.getGeometry():
                        if shape.getTechLayer() is None:
                            continue
                        point = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                        transform.apply(point)
                        pins.append({"name": iterm.getMTerm().getName(), "layer": shape.getTechLayer().getName(),
                                     "point": [point.x() / dbu, point.y() / dbu], "net": iterm.getNet().getName()})
                        distance = abs(point.x() - x) + abs(point.y() - y)
                        if nearest is None or distance < nearest[0]:
                            nearest = (distance, iterm)
            row["inst"] = f"{inst.getName()} ({master.getName()})"
            row["pins"] = pins
            row["nearest"] = nearest[1] if nearest else None
            requests.append(row)
            break
    if not requests:
        return
    request_path = arguments.out + ".request.json"
    answer_path = arguments.out + ".answer.json"
    with open(request_path, "w") as request_file:
        json.dump({"gds": arguments.gds, "top": arguments.top,
                   "gates": [{"point": list(row["centre"]), "pins": row["pins"]} for row in requests]},
                  request_file)
    tracer = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_pins.py")
    result = subprocess.run(["python3", tracer, request_path, answer_path])
    if result.returncode != 0:
        fail(f"gate_pins.py stopped with {result.returncode}")
    with open(answer_path) as answer_file:
        answers = json.load(answer_file)
    if len(answers) != len(requests):
        fail("gate_pins.py answered for a different number of gates")
    for row, traced in zip(requests, answers):
        if len(traced) == 1:
            net = next(pin["net"] for pin in row["pins"] if pin["name"] == traced[0])
            row["name"] = f"in {row['inst']}, pin {traced[0]} (traced) on net {net}"
        elif traced:
            # One net joins several pins: the nearest of them is named
            x, y = row["centre"]
            pin = min((pin for pin in row["pins"] if pin["name"] in traced),
                      key=lambda pin: abs(pin["point"][0] - x) + abs(pin["point"][1] - y))
            row["name"] = (f"in {row['inst']}, pin {pin['name']} (nearest of {len(traced)} pins on the traced "
                           f"net) on net {pin['net']}")
        elif row["nearest"] is not None:
            iterm = row["nearest"]
            row["name"] = (f"in {row['inst']}, no pin traced; nearest input pin "
                           f"{iterm.getMTerm().getName()} on net {iterm.getNet().getName()}")
        else:
            row["name"] = f"in {row['inst']}, no input pin"


if arguments.database and arguments.gds and rows:
    name_gates(rows)

say(f"strict antenna run of {arguments.top}: Ant.b limit {arguments.limit:g}, "
    f"a ratio up to {arguments.stand:g} may stand")
say(f"gates above the limit: {len(rows)}, markers of other rules: {len(others)}")
failed = 0
for row in rows:
    if row["worst"] > arguments.stand:
        verdict = "FAIL "
        failed += 1
    elif row["worst"] > arguments.limit:
        verdict = "stand"
    else:
        # The deck marks a gate at the limit itself (>=), which the rule allows
        verdict = "limit"
    say(f"{verdict} ratio {row['worst']:7.1f} reached on {row['layer']:<9} above {arguments.limit:g} from "
        f"{row['first']:<9} at {row['centre'][0]:.3f} {row['centre'][1]:.3f}  {row.get('name', '')}")
for category, cell, multiplicity, polygon in others:
    failed += 1
    say(f"FAIL  {category} in {cell} at {polygon[0][0]:.3f} {polygon[0][1]:.3f}")
if failed:
    say(f"STRICT ANTENNA FAIL ({failed} of {len(rows) + len(others)} markers over what may stand)")
    finish(1)
say("STRICT ANTENNA PASS" + (f" ({len(rows)} gates stand)" if rows else ""))
finish(0)
