# Layout copy check

import argparse
import hashlib
import sys

import klayout.db as kdb


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def summary(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
    return {
        "top cells": tops,
        "cells": layout.cells(),
        "layers": sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()),
        "bounding box": None if box is None else [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)],
        "database unit": layout.dbu,
    }


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="GDS that DRC and LVS read")
parser.add_argument("--copy", required=True, help="GDS in the views")
parser.add_argument("--top", required=True, help="expected top cell")
parser.add_argument("--die", required=True, nargs=4, type=float, help="die area in um")
arguments = parser.parse_args()
problems = []

# Compare the checksums
print(f"gds check: checksum of {arguments.reference}", flush=True)
reference_sum = sha256(arguments.reference)
print(f"gds check: checksum of {arguments.copy}", flush=True)
copy_sum = sha256(arguments.copy)
if reference_sum != copy_sum:
    problems.append(f"sha256 {copy_sum} of the copy differs from {reference_sum} of the reference")

# Compare the layouts
print(f"gds check: reading {arguments.reference}", flush=True)
reference = summary(arguments.reference)
print(f"gds check: reading {arguments.copy}", flush=True)
copy = summary(arguments.copy)
for key, value in reference.items():
    if copy[key] != value:
        if key == "layers":
            extra = sorted(set(copy[key]) - set(value))
            missing = sorted(set(value) - set(copy[key]))
            problems.append(f"layers differ (extra in the copy {extra}, missing {missing})")
        else:
            problems.append(f"{key} {copy[key]} in the copy, {value} in the reference")

# Hold the copy to the database
if copy["top cells"] != [arguments.top]:
    problems.append(f"top cells {copy['top cells']}, expected {arguments.top}")
die = [round(value, 3) for value in arguments.die]
if copy["bounding box"] != die:
    problems.append(f"bounding box {copy['bounding box']} differs from the die {die}")

if problems:
    for problem in problems:
        print(f"gds check: {problem}")
    print(f"GDS CHECK FAIL: {len(problems)} differences between {arguments.copy} and {arguments.reference}")
    sys.exit(1)
print(f"GDS CHECK PASS: {arguments.copy} equals {arguments.reference}, sha256 {copy_sum},"
      f" top cell {arguments.top}, {copy['cells']} cells, {len(copy['layers'])} layers,"
      f" bounding box {copy['bounding box']} um as the die")
