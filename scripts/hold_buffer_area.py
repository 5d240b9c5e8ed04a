# ----------------------------------------------------------------------
# hold_buffer_area.py
# Hold repair buffers as a share of cell area
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import odb

FLOW = "build/flow"
FINAL = [f"{FLOW}/bp_tile/results/ihp-sg13g2/bp_tile/base/6_final.odb",
         f"{FLOW}/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base/6_final.odb"]

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="*", default=FINAL)
parser.add_argument("--limit", type=float, default=8.0)
args = parser.parse_args()

# repair_timing names every buffer that hold repair inserts hold<N>, and
# the name survives later resizing, so the name is what identifies it.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

failed = False
unable = False
for path in args.odb:
    # Hold is first repaired after the clock tree (flow stage 4)
    stage = re.match(r"(\d)_", os.path.basename(path))
    if stage is None or int(stage.group(1)) < 4:
        print(f"hold_buffer_area: CANNOT RUN, {path} is not from stage 4 or later of the flow")
        unable = True
        continue
    if not os.path.isfile(path):
        print(f"hold_buffer_area: CANNOT RUN, no database {path}")
        unable = True
        continue
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"hold_buffer_area: CANNOT RUN, {path} holds no block")
        unable = True
        continue
    dbu2 = block.getDbUnitsPerMicron() ** 2

    # Standard cells without fill, decap and macros
    total = 0.0
    hold = 0.0
    delay_other = 0.0
    masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / dbu2
        total += area
        if HOLD_NAME.search(inst.getName()):
            hold += area
            masters[master.getName()] += 1
        elif master.getName().startswith("sg13g2_dlygate"):
            delay_other += area
    if total <= 0.0:
        print(f"hold_buffer_area: CANNOT RUN, no standard cells in {path}")
        unable = True
        continue

    share = 100.0 * hold / total
    miss = share >= args.limit
    failed |= miss
    used = ", ".join(f"{count} {name}" for name, count in sorted(masters.items())) or "none"
    print(f"{block.getName():10s} {path}")
    print(f"{'':10s} hold buffers {sum(masters.values())} ({used}), {hold:.1f} um2")
    print(f"{'':10s} other delay cells {delay_other:.1f} um2, not counted")
    print(f"{'':10s} standard cells {total:.1f} um2")
    print(f"{'':10s} share {share:.2f}% against under {args.limit:.1f}%: {'FAIL' if miss else 'pass'}")

if unable:
    sys.exit(2)
print(f"hold_buffer_area: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
