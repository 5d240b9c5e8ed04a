# ----------------------------------------------------------------------
# tile_utilization.py
# Standard-cell utilization of the tile's core
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

RESULTS = "build/flow/bp_tile/results/ihp-sg13g2/bp_tile/base"

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--target", type=float, default=58.0)
parser.add_argument("--tolerance", type=float, default=2.0)
args = parser.parse_args()


def cannot_run(text):
    print(f"tile_utilization: CANNOT RUN, {text}")
    sys.exit(2)


# Stage
stages = {"6": "routed", "5": "routing, not final", "4": "clock tree, not routed",
          "3": "placed, before the clock tree", "2": "floorplan, not placed"}
stage = re.match(r"(\d)_", os.path.basename(args.odb))
stage = stages.get(stage.group(1), "stage unknown") if stage else "stage unknown"

if not os.path.isfile(args.odb):
    cannot_run(f"no database {args.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    cannot_run(f"{args.odb} holds no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

# Cell area
# Fill and decap cells (CLASS CORE SPACER) are left out and every other
# cell is counted, as the flow's report_design_area does. Tap and endcap
# cells count as cells, and antenna diodes too.
counts = {"cells": 0, "tap and endcap": 0, "antenna": 0, "fill and decap": 0, "macro": 0}
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if master.isFiller():
        counts["fill and decap"] += 1
        continue
    if master.isBlock():
        counts["macro"] += 1
        continue
    if kind.startswith("ENDCAP") or kind == "CORE_WELLTAP":
        counts["tap and endcap"] += 1
    elif kind == "CORE_ANTENNACELL":
        counts["antenna"] += 1
    counts["cells"] += 1
    cell_area += master.getWidth() * master.getHeight() / dbu ** 2

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
if counts["cells"] == 0 or core_area <= 0.0:
    cannot_run(f"{counts['cells']} cells in a core of {core_area:.0f} um2")
if counts["macro"]:
    cannot_run(f"{counts['macro']} macros in the tile")

# Verdict
utilization = 100.0 * cell_area / core_area
passed = abs(utilization - args.target) <= args.tolerance
print(f"database        {args.odb} ({stage})")
print(f"cells           {counts['cells']} counted, of which {counts['tap and endcap']} tap and endcap "
      f"and {counts['antenna']} antenna; {counts['fill and decap']} fill and decap left out")
print(f"cell area       {cell_area:.1f} um2")
print(f"core area       {core_area:.1f} um2 ({core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um)")
print(f"utilization     {utilization:.2f}% against {args.target:.1f}% within {args.tolerance:.1f} points")
print(f"tile_utilization: {'PASS' if passed else 'FAIL'} {utilization:.2f}%")
sys.exit(0 if passed else 1)
