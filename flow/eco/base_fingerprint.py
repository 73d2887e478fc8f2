#!/usr/bin/env python3
# ==============================================================
# base_fingerprint.py  content fingerprints of the ECO's base build
# ==============================================================
"""Fingerprints of the files that make up a built base of both levels.

GDS files carry their write time in BGNLIB and BGNSTR, and SPEF files in
*DATE, so those fields are blanked before hashing. Every other byte counts.
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

FILES = [
    "raster_partition/final/final.gds",
    "raster_partition/final/final.def",
    "raster_partition/final/final.v",
    "raster_partition/final/final.spef",
    "raster_partition/views-final/raster_partition.lef",
    "raster_partition/views-final/raster_partition_slow.lib",
    "raster_partition/views-final/raster_partition_typ.lib",
    "raster_partition/views-final/raster_partition_fast.lib",
    "rasterizer/final/final.gds",
    "rasterizer/final/final.def",
    "rasterizer/final/final.v",
    "rasterizer/final/final_slow.spef",
    "rasterizer/final/final_fast.spef",
]

GDS_TIME_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"{path}: bad GDS record at byte {offset}")
        if kind in GDS_TIME_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(data).hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    if path.suffix == ".spef":
        return spef_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def fingerprints(build):
    result = {}
    for name in FILES:
        path = build / name
        if not path.is_file():
            raise FileNotFoundError(f"missing base file {path}")
        result[name] = digest(path)
    return result


def read_reference(path):
    result = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        value, name = line.split()
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build folder of the base")
    parser.add_argument("--write", type=Path, help="write the fingerprints to this file")
    parser.add_argument("--check", type=Path, help="compare with this reference")
    parser.add_argument("--run", default="", help="run named in the written header")
    args = parser.parse_args()

    found = fingerprints(args.build)

    if args.write:
        lines = [f"# Fingerprints of run {args.run}'s base, written by flow/eco/base_fingerprint.py",
                 "# (GDS times and SPEF dates blanked)"]
        lines += [f"{found[name]}  {name}" for name in FILES]
        args.write.write_text("\n".join(lines) + "\n")

    if args.check:
        reference = read_reference(args.check)
        differ = [name for name in FILES if reference.get(name) != found[name]]
        for name in FILES:
            print(f"{'same' if name not in differ else 'DIFFERS'}  {name}")
        if set(reference) != set(FILES):
            print("reference lists other files than the base", file=sys.stderr)
            return 1
        if differ:
            print(f"base differs from the reference in {len(differ)} files", file=sys.stderr)
            return 1
        print(f"base equals the reference in all {len(FILES)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
