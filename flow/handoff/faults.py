#!/usr/bin/env python3
# ==============================================================
# faults.py  bad inputs for the hand-off's own checks
# ==============================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def patched(reports, level, suffix, value):
    copy = json.loads(json.dumps(reports))
    inputs = copy[level].get("inputs", {})
    for name in inputs:
        if name.endswith(suffix):
            inputs[name] = value
    return copy


def main():
    parser = argparse.ArgumentParser(description="bad inputs for assemble.py")
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work-lef", required=True)
    parser.add_argument("--faults", required=True)
    args = parser.parse_args()

    # Every case starts from reports that agree with the present databases
    reports = {}
    for level in ("raster_partition", "rasterizer"):
        with open(os.path.join(args.signoff, level, "report.json")) as stream:
            reports[level] = json.load(stream)
    for level in reports:
        for reader in reports:
            for name in ("final.odb", "final.gds"):
                path = os.path.join(args.build, level, "final", name)
                reports = patched(reports, reader, "%s/final/%s" % (level, name), sha256(path))
    reports = patched(reports, "rasterizer", "/raster_partition.lef", sha256(args.work_lef))

    with open(args.work_lef) as stream:
        lef = stream.read()
    moved, count = re.subn(r"(PIN seg_valid\b.*?RECT\s+)([0-9.]+)",
                           lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + 1.0),
                           lef, count=1, flags=re.S)
    if count != 1:
        sys.exit("faults.py: no pin seg_valid to move in " + args.work_lef)

    cases = {
        "consistent": (reports, lef),
        "moved_pin": (reports, moved),
        "other_database": (patched(reports, "raster_partition", "raster_partition/final/final.odb", "0" * 64), lef),
        "signed_lef": (patched(reports, "rasterizer", "/raster_partition.lef", "0" * 64), lef),
        "other_gds": (patched(reports, "rasterizer", "raster_partition/final/final.gds", "0" * 64), lef),
    }
    for case, (case_reports, case_lef) in cases.items():
        root = os.path.join(args.faults, case)
        for level, report in case_reports.items():
            os.makedirs(os.path.join(root, "signoff", level), exist_ok=True)
            with open(os.path.join(root, "signoff", level, "report.json"), "w") as stream:
                json.dump(report, stream)
        os.makedirs(os.path.join(root, "views"), exist_ok=True)
        with open(os.path.join(root, "views", "raster_partition.lef"), "w") as stream:
            stream.write(case_lef)
        work = os.path.join(root, "handoff", "work", "raster_partition")
        os.makedirs(work, exist_ok=True)
        shutil.copyfile(args.work_lef, os.path.join(work, "raster_partition.lef"))
    print("bad inputs written to " + args.faults)


if __name__ == "__main__":
    main()
