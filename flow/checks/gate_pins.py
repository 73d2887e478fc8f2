# ==============================================================
# gate_pins.py  trace antenna gates to the pins they hang on
# ==============================================================
# Reads a request written by strict_antenna.py: a GDS, its top cell,
# and for each gate its point and the input pins of the instance
# around it, each with a point on one of its shapes and that shape's
# layer, all in the top cell's microns. The GDS is extracted with the
# antenna deck's own connections, and a gate hangs on the pin whose
# net holds it. Writes, for each gate, the names of the pins on that
# net: several where one net joins several pins of the instance.
# Run as: python3 gate_pins.py REQUEST.json ANSWER.json

import json
import sys

import klayout.db as db

with open(sys.argv[1]) as request_file:
    request = json.load(request_file)

layout = db.Layout()
layout.read(request["gds"])
top = layout.cell(request["top"])
if top is None:
    sys.exit(f"gate_pins: no cell {request['top']} in {request['gds']}")

netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
numbers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
           "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
           "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0),
           "TopVia2": (133, 0), "TopMetal2": (134, 0)}
regions = {name: netter.make_layer(layout.layer(*number), name) for name, number in numbers.items()}
gate = regions["Activ"] & regions["GatPoly"]
field_poly = regions["GatPoly"] - regions["Activ"]
netter.register(gate, "gate")
netter.register(field_poly, "field_poly")
netter.connect(gate)
netter.connect(field_poly)
netter.connect(gate, field_poly)
netter.connect(gate, regions["Cont"])
netter.connect(field_poly, regions["Cont"])
stack = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
for name in stack:
    netter.connect(regions[name])
for lower, upper in zip(stack, stack[1:]):
    netter.connect(regions[lower], regions[upper])
netter.extract_netlist()


def net_key(net):
    if net is None:
        return None
    return (net.circuit().name, net.cluster_id)


answers = []
for entry in request["gates"]:
    gate_net = net_key(netter.probe_net(gate, db.DPoint(*entry["point"])))
    found = []
    if gate_net is not None:
        for pin in entry["pins"]:
            layer = regions.get(pin["layer"])
            if layer is None or pin["name"] in found:
                continue
            if net_key(netter.probe_net(layer, db.DPoint(*pin["point"]))) == gate_net:
                found.append(pin["name"])
    answers.append(found)

with open(sys.argv[2], "w") as answer_file:
    json.dump(answers, answer_file)
