#!/usr/bin/env python3
# ==============================================================
# patch_window.py  window around the ECO's new cells, in um
# ==============================================================

import sys

MARGIN = 20.0

points = []
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) >= 4:
        points.append((float(fields[2]), float(fields[3])))
if not points:
    sys.exit(f"no cells in {sys.argv[1]}")
xs = [x for x, _ in points]
ys = [y for _, y in points]
print(f"{min(xs) - MARGIN:.1f} {min(ys) - MARGIN:.1f} {max(xs) + MARGIN:.1f} {max(ys) + MARGIN:.1f}")
