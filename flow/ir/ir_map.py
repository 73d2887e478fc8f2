#!/usr/bin/env python3
# ==============================================================
# ir_map.py  IR drop maps and tap paths, flat die
# ==============================================================

import argparse
import csv
import heapq
import json
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import numpy as np
import klayout.db as kdb

RAILS = ("VDD", "VSS")
LEVELS = ("raster_partition", "rasterizer")


def fail(message):
    sys.exit("ir_map.py: " + message)


# --------------------------------------------------------------
# Voltage files of the flat run
# --------------------------------------------------------------
def read_voltages(path, rail, supply):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no voltage file " + path)
    xs, ys, drops = [], [], []
    worst = None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[:2] != ["Instance", "Terminal"] or len(header) != 6:
            fail("%s: unexpected header %s" % (path, header))
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail("%s: unparsed line %s" % (path, ",".join(row)))
            drop = supply - volts if rail == "VDD" else volts
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst["drop"]:
                worst = {"instance": row[0], "terminal": row[1], "layer": row[2],
                         "x": x, "y": y, "drop": drop}
    if worst is None:
        fail(path + " holds no instance pin")
    return np.array(xs), np.array(ys), np.array(drops), worst


# --------------------------------------------------------------
# Supply network
# --------------------------------------------------------------
class Grid:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail("no grid file " + path)
        self.units = None
        self.layers = {}
        self.order = []
        self.vias = {}
        self.via_places = []
        self.shapes = []
        self.taps = []
        self.die = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                kind = fields[0]
                if kind == "W" or kind == "P":
                    self.shapes.append((fields[1], *map(int, fields[2:6]), kind))
                elif kind == "V":
                    self.via_places.append((fields[1], int(fields[2]), int(fields[3])))
                elif kind == "D":
                    self.vias[fields[1]] = (fields[2], fields[3], fields[4], int(fields[5]))
                elif kind == "L":
                    self.layers[fields[1]] = (fields[2], float(fields[3]))
                    self.order.append(fields[1])
                elif kind == "T":
                    self.taps.append((fields[1], *map(int, fields[2:6])))
                elif kind == "U":
                    self.units = int(fields[1])
                elif kind == "X":
                    self.die = tuple(map(int, fields[1:5]))
                else:
                    fail("%s: unparsed line %s" % (path, line.strip()))
        if not (self.units and self.shapes and self.via_places and self.taps and self.die):
            fail(path + " lacks units, shapes, vias, taps or the die")


class Network:
    """Nodes are via landings, shape overlaps, taps and the worst pin."""

    BUCKET = 20000

    def __init__(self, grid):
        self.grid = grid
        self.key = {}
        self.where = []
        self.edges = defaultdict(list)
        self.on_layer = defaultdict(lambda: defaultdict(list))

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.key:
            self.key[key] = len(self.where)
            self.where.append(key)
            self.on_layer[layer][(x // self.BUCKET, y // self.BUCKET)].append(self.key[key])
        return self.key[key]

    def join(self, a, b, ohm, label, length=0):
        self.edges[a].append((b, ohm, label, length))
        self.edges[b].append((a, ohm, label, length))

    def nodes_in(self, layer, x0, y0, x1, y1):
        found = []
        buckets = self.on_layer.get(layer, {})
        for bx in range(x0 // self.BUCKET, x1 // self.BUCKET + 1):
            for by in range(y0 // self.BUCKET, y1 // self.BUCKET + 1):
                for item in buckets.get((bx, by), ()):
                    _, x, y = self.where[item]
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        found.append(item)
        return found


def build_network(grid, pin):
    net = Network(grid)
    units = grid.units

    # Vias
    for name, x, y in grid.via_places:
        bottom, top, cut, cuts = grid.vias[name]
        ohm = grid.layers[cut][1] / max(cuts, 1)
        net.join(net.node(bottom, x, y), net.node(top, x, y), ohm, cut)

    # Overlaps of shapes on one layer, which join without a via
    by_layer = defaultdict(list)
    for shape in grid.shapes:
        by_layer[shape[0]].append(shape)
    for layer, shapes in by_layer.items():
        index = defaultdict(list)
        for number, (_, x0, y0, x1, y1, _) in enumerate(shapes):
            for bx in range(x0 // Network.BUCKET, x1 // Network.BUCKET + 1):
                for by in range(y0 // Network.BUCKET, y1 // Network.BUCKET + 1):
                    index[(bx, by)].append(number)
        pairs = set()
        for members in index.values():
            for i in range(len(members)):
                for j in range(i + 1, len(members)):
                    pairs.add((members[i], members[j]))
        for i, j in pairs:
            a, b = shapes[i], shapes[j]
            x0, y0 = max(a[1], b[1]), max(a[2], b[2])
            x1, y1 = min(a[3], b[3]), min(a[4], b[4])
            if x0 <= x1 and y0 <= y1:
                net.node(layer, (x0 + x1) // 2, (y0 + y1) // 2)

    # Worst pin, on the shape that holds it or else the nearest one
    layer, x, y = pin
    holders = [s for s in by_layer.get(layer, ()) if s[1] <= x <= s[3] and s[2] <= y <= s[4]]
    if not holders:
        def distance(shape):
            return math.hypot(max(shape[1] - x, 0, x - shape[3]), max(shape[2] - y, 0, y - shape[4]))
        nearest = min(by_layer.get(layer, ()), key=distance, default=None)
        if nearest is None or distance(nearest) > 5 * units:
            fail("no %s shape within 5 um of the worst pin at %.3f, %.3f" % (layer, x / units, y / units))
        x = min(max(x, nearest[1]), nearest[3])
        y = min(max(y, nearest[2]), nearest[4])
    pin_node = net.node(layer, x, y)

    # Taps
    tap_nodes = []
    for number, (layer, x0, y0, x1, y1) in enumerate(grid.taps):
        tap = net.node("tap%d" % number, (x0 + x1) // 2, (y0 + y1) // 2)
        tap_nodes.append(tap)
        for shape in by_layer.get(layer, ()):
            ox0, oy0 = max(x0, shape[1]), max(y0, shape[2])
            ox1, oy1 = min(x1, shape[3]), min(y1, shape[4])
            if ox0 <= ox1 and oy0 <= oy1:
                net.join(tap, net.node(layer, (ox0 + ox1) // 2, (oy0 + oy1) // 2), 1e-9, "tap")

    # Runs along each shape between the nodes that lie on it
    for layer, shapes in by_layer.items():
        sheet = grid.layers[layer][1]
        for _, x0, y0, x1, y1, _ in shapes:
            members = net.nodes_in(layer, x0, y0, x1, y1)
            if len(members) < 2:
                continue
            horizontal = (x1 - x0) >= (y1 - y0)
            width = (y1 - y0) if horizontal else (x1 - x0)
            axis = 1 if horizontal else 2
            members.sort(key=lambda item: net.where[item][axis])
            for a, b in zip(members, members[1:]):
                length = abs(net.where[b][axis] - net.where[a][axis])
                net.join(a, b, sheet * length / max(width, 1), layer, length)
    return net, pin_node, tap_nodes


def shortest_paths(net, source, targets):
    distance = {source: 0.0}
    previous = {}
    remaining = set(targets)
    heap = [(0.0, source)]
    done = set()
    while heap and remaining:
        ohm, item = heapq.heappop(heap)
        if item in done:
            continue
        done.add(item)
        remaining.discard(item)
        for other, step, label, length in net.edges[item]:
            total = ohm + step
            if total < distance.get(other, math.inf):
                distance[other] = total
                previous[other] = (item, step, label, length)
                heapq.heappush(heap, (total, other))
    return distance, previous


def describe_path(net, previous, tap, units):
    """Steps from the tap down to the pin, runs on one layer merged."""
    steps = []
    item = tap
    while item in previous:
        before, ohm, label, length = previous[item]
        steps.append((item, before, ohm, label, length))
        item = before
    groups = []
    for start, end, ohm, label, length in steps:
        layer_a, xa, ya = net.where[start]
        layer_b, xb, yb = net.where[end]
        if label == "tap":
            continue
        via = layer_a != layer_b
        if groups and groups[-1]["via"] == via and (via or groups[-1]["layer"] == label):
            group = groups[-1]
            group["end"] = (xb, yb)
            group["ohm"] += ohm
            group["length"] += length
            if via:
                group["layers"].append(label)
        else:
            groups.append({"via": via, "layer": label, "layers": [label], "start": (xa, ya),
                           "end": (xb, yb), "ohm": ohm, "length": length})
    lines = []
    for group in groups:
        sx, sy = (value / units for value in group["start"])
        ex, ey = (value / units for value in group["end"])
        if group["via"]:
            name = group["layers"][0] if len(group["layers"]) == 1 else \
                "%s to %s" % (group["layers"][0], group["layers"][-1])
            lines.append("  %-22s at (%.2f, %.2f)%s %8.4f ohm" % (name, sx, sy, " " * 26, group["ohm"]))
        else:
            lines.append("  %-22s (%.2f, %.2f) to (%.2f, %.2f) %8.1f um %8.4f ohm"
                         % (group["layer"], sx, sy, ex, ey, group["length"] / units, group["ohm"]))
    chain = []
    for group in groups:
        chain.append("/".join(group["layers"]) if group["via"] else
                     "%s %.0f um" % (group["layer"], group["length"] / units))
    return lines, " > ".join(chain)


# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------
# Colour scale from dark blue through green and yellow to red
SCALE = [(0.0, (30, 40, 120)), (0.25, (30, 110, 200)), (0.5, (40, 170, 90)),
         (0.75, (240, 210, 40)), (1.0, (200, 30, 30))]
EMPTY = (235, 235, 235)
INK = (0, 0, 0)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(SCALE, SCALE[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + t * (b - a))) for a, b in zip(c0, c1))
    return SCALE[-1][1]


def draw_text(image, text, left, top, height, ink=INK):
    """Draw text from the layout font, top left at (left, top) in pixels."""
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    if region.is_empty():
        return left
    box = region.bbox()
    pitch = max(1, int(round(box.height() / height)))
    columns = box.width() // pitch + 2
    rows = box.height() // pitch + 2
    origin = kdb.Point(box.left, box.top - rows * pitch)
    areas = region.rasterize(origin, kdb.Vector(pitch, pitch), columns, rows)
    cover = np.array(areas, dtype=float) / (pitch * pitch)
    cover = np.clip(cover[::-1, :], 0.0, 1.0)
    h, w = cover.shape
    y0, x0 = max(top, 0), max(left, 0)
    y1, x1 = min(top + h, image.shape[0]), min(left + w, image.shape[1])
    if y1 <= y0 or x1 <= x0:
        return left
    alpha = cover[y0 - top:y1 - top, x0 - left:x1 - left, None]
    patch = image[y0:y1, x0:x1].astype(float)
    image[y0:y1, x0:x1] = (patch * (1 - alpha) + np.array(ink) * alpha).astype(np.uint8)
    return left + w


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in notes.items():
            stream.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, rail, xs, ys, drops, worst, grid, args, notes):
    units = grid.units
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in grid.die)
    map_width = args.map_width
    um_per_pixel = (die_x1 - die_x0) / map_width
    map_height = int(math.ceil((die_y1 - die_y0) / um_per_pixel))
    margin, title, bar = 12, 52, 110
    image = np.full((title + map_height + 2 * margin, map_width + bar + 2 * margin, 3), 255, np.uint8)

    # Worst drop per pixel
    columns = np.clip(((xs - die_x0) / um_per_pixel).astype(int), 0, map_width - 1)
    rows = np.clip(((die_y1 - ys) / um_per_pixel).astype(int), 0, map_height - 1)
    cell = np.full(map_width * map_height, -1.0)
    np.maximum.at(cell, rows * map_width + columns, drops)
    cell = cell.reshape(map_height, map_width)
    top_mv = max(worst["drop"] * 1e3, 1e-6)
    area = image[title + margin:title + margin + map_height, margin:margin + map_width]
    area[:] = EMPTY
    # Rows of cells are finer than a pixel in y, so an empty pixel takes
    # the worst of its filled neighbours
    for _ in range(2):
        padded = np.pad(cell, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        cell = np.where(cell >= 0, cell, around)
    filled = cell >= 0
    lookup = np.array([colour(i / 255.0) for i in range(256)], np.uint8)
    levels = np.clip((cell * 1e3 / top_mv * 255).round(), 0, 255).astype(int)
    area[filled] = lookup[levels[filled]]

    def pixel(x_um, y_um):
        return (margin + int((x_um - die_x0) / um_per_pixel),
                title + margin + int((die_y1 - y_um) / um_per_pixel))

    # Die outline, taps and the worst pin
    x_left, y_top = pixel(die_x0, die_y1)
    image[y_top - 1, x_left - 1:x_left + map_width + 1] = INK
    image[y_top + map_height, x_left - 1:x_left + map_width + 1] = INK
    image[y_top - 1:y_top + map_height + 1, x_left - 1] = INK
    image[y_top - 1:y_top + map_height + 1, x_left + map_width] = INK
    for _, x0, y0, x1, y1 in grid.taps:
        px0, py1 = pixel(x0 / units, y0 / units)
        px1, py0 = pixel(x1 / units, y1 / units)
        image[max(py0 - 3, 0):py1 + 4, px0:px1 + 1] = INK
    wx, wy = pixel(worst["x"], worst["y"])
    for step in range(720):
        for radius in (7, 8):
            px = wx + int(round(radius * math.cos(step * math.pi / 360)))
            py = wy + int(round(radius * math.sin(step * math.pi / 360)))
            if 0 <= py < image.shape[0] and 0 <= px < image.shape[1]:
                image[py, px] = INK

    # Titles
    percent = 100.0 * worst["drop"] / args.supply
    draw_text(image, "%s STATIC IR DROP, FLAT, %.2f X VIRUS POWER, %s" % (rail, args.scale, args.run),
              margin, 8, 12)
    draw_text(image, "WORST %.2f MILLIVOLT, %.3f PERCENT OF %.2f V (CIRCLED), LIMIT %.1f PERCENT"
              % (worst["drop"] * 1e3, percent, args.supply, args.limit_pct), margin, 28, 12)

    # Colour scale in millivolt
    bar_left = margin + map_width + 16
    bar_top = title + margin
    for row in range(map_height):
        image[bar_top + row, bar_left:bar_left + 18] = colour(1.0 - row / max(map_height - 1, 1))
    draw_text(image, "MILLIVOLT", bar_left, bar_top - 22, 9)
    for tick in range(5):
        value = top_mv * (1 - tick / 4)
        row = bar_top + int(tick / 4 * (map_height - 1))
        image[row, bar_left + 18:bar_left + 23] = INK
        draw_text(image, "%.2f" % value, bar_left + 26, row - 5, 10)

    write_png(path, image, notes)


# --------------------------------------------------------------
# Sign-off figures of each level
# --------------------------------------------------------------
def level_figures(report_path):
    if not os.path.isfile(report_path):
        fail("no sign-off report " + report_path)
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(report_path + " has no IR check")
    figures = {}
    for item in check["items"]:
        match = re.match(r"drop/(VDD|VSS)$", item.get("name", ""))
        numbers = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                           item.get("text", ""))
        if match and numbers:
            figures[match.group(1)] = {
                "status": item.get("status"), "percent": float(numbers.group(1)),
                "limit": float(numbers.group(2)), "mv": float(numbers.group(3)),
                "where": "%s at (%s, %s)" % numbers.group(4, 5, 6)}
    for rail in RAILS:
        if rail not in figures:
            fail("%s: no parsed drop of %s" % (report_path, rail))
    return figures, report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description="IR drop maps of the flat die")
    parser.add_argument("--flat-dir", required=True, help="report folder of the flat IR run")
    parser.add_argument("--grid-dir", required=True, help="folder of ir_grid.tcl's network files")
    parser.add_argument("--image-dir", required=True)
    parser.add_argument("--image-prefix", default="ir_")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--run", default="")
    parser.add_argument("--map-width", type=int, default=760)
    args = parser.parse_args()

    flat_text = os.path.join(args.flat_dir, "flat_ir.txt")
    if not os.path.isfile(flat_text):
        fail("no flat IR summary " + flat_text)
    with open(flat_text) as stream:
        flat_lines = stream.read().splitlines()
    verdict = [line for line in flat_lines if line.startswith("FLAT IR ")]
    if not verdict:
        fail(flat_text + " has no verdict line, so the flat run did not finish")

    # A map is drawn over a missed drop limit, never over a die that was not merged whole
    for line in flat_lines:
        if line.startswith("FAIL") and not re.match(r"FAIL  (VDD|VSS) worst static drop", line):
            fail("the flat run failed a check other than the drop limit: " + line)

    levels = {level: level_figures(path) for level, path in
              (("raster_partition", args.partition_report), ("rasterizer", args.top_report))}

    out = []
    out.append("Static IR drop, %s" % args.run)
    out.append("")
    out.append("Flat analysis of the whole die at %.2f times virus power: %s" % (args.scale, verdict[0]))
    out.append("")
    out.append("Worst drop per level and rail. The level figures are those of each level's sign-off")
    out.append("run at virus power, with ideal supplies at the level's own pins. Static drop scales")
    out.append("with power, so the column at %.2f times is the sign-off figure times %.2f." % (args.scale, args.scale))
    out.append("")
    out.append("%-18s %-4s %10s %9s %10s %9s   %s" % ("level", "rail", "virus mV", "virus %",
                                                     "x%.2f mV" % args.scale, "x%.2f %%" % args.scale, "where"))
    for level in LEVELS:
        figures, level_verdict = levels[level]
        for rail in RAILS:
            item = figures[rail]
            out.append("%-18s %-4s %10.3f %9.4f %10.3f %9.4f   %s (sign-off %s, limit %.1f %%)"
                       % (level, rail, item["mv"], item["percent"], item["mv"] * args.scale,
                          item["percent"] * args.scale, item["where"], item["status"], item["limit"]))
    notes = {"Software": "flow/ir/ir_map.py", "Source": "flat IR run in " + os.path.relpath(args.flat_dir),
             "Comment": "Generated by flow/ir/ir_map.py from the flat IR run, %s" % args.run}

    os.makedirs(args.image_dir, exist_ok=True)
    worsts = {}
    grids = {}
    for rail in RAILS:
        xs, ys, drops, worst = read_voltages(os.path.join(args.flat_dir, rail + ".voltage.csv"), rail, args.supply)
        grid = Grid(os.path.join(args.grid_dir, rail + ".grid.txt"))
        image = os.path.join(args.image_dir, "%s%s.png" % (args.image_prefix, rail))
        draw_map(image, rail, xs, ys, drops, worst, grid, args, notes)
        worsts[rail] = worst
        grids[rail] = grid
        out.append("%-18s %-4s %10s %9s %10.3f %9.4f   %s %s at (%.3f, %.3f) on %s"
                   % ("flat", rail, "", "", worst["drop"] * 1e3, 100 * worst["drop"] / args.supply,
                      worst["instance"], worst["terminal"], worst["x"], worst["y"], worst["layer"]))
    out.append("")
    regions = [line for line in flat_lines if re.match(r"(VDD|VSS) worst drop in ", line)]
    if regions:
        out.append("Worst flat drop by region (the partition copies and the top's own cells):")
        out.extend("  " + line for line in regions)
        out.append("")

    # Least resistance from the worst pin to each tap
    for rail in RAILS:
        worst = worsts[rail]
        grid = grids[rail]
        units = grid.units
        pin = (worst["layer"], int(round(worst["x"] * units)), int(round(worst["y"] * units)))
        net, pin_node, taps = build_network(grid, pin)
        distance, previous = shortest_paths(net, pin_node, taps)
        out.append("%s paths from the taps to the worst pin %s %s at (%.3f, %.3f) um" %
                   (rail, worst["instance"], worst["terminal"], worst["x"], worst["y"]))
        out.append("  network of %d nodes, %d vias, %d shapes and %d taps, resistance and layers of the"
                   % (len(net.where), len(grid.via_places), len(grid.shapes), len(grid.taps)))
        out.append("  least-resistance path from each tap:")
        ranked = sorted(range(len(taps)), key=lambda number: distance.get(taps[number], math.inf))
        for number in ranked:
            tap = taps[number]
            layer, x0, y0, x1, y1 = grid.taps[number]
            place = "%s tap at (%.1f, %.1f)" % (layer, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
            if tap not in distance:
                fail("%s: tap at %s is not connected to the worst pin" % (rail, place))
            lines, chain = describe_path(net, previous, tap, units)
            out.append("  %-38s %8.4f ohm   %s" % (place, distance[tap], chain))
        nearest = taps[ranked[0]]
        lines, chain = describe_path(net, previous, nearest, units)
        out.append("  nearest tap, step by step from the tap:")
        out.extend("  " + line for line in lines)
        out.append("")

    with open(args.summary, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
