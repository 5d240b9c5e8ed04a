# ----------------------------------------------------------------------
# tile_channels.py
# Channel widths between the top's tile instances
# ----------------------------------------------------------------------

import argparse
import os
import sys

import odb

RESULTS = "build/flow/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base"

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--max", type=float, default=12.0)
parser.add_argument("--tiles", type=int, default=4)
args = parser.parse_args()


def cannot_run(text):
    print(f"tile_channels: CANNOT RUN, {text}")
    sys.exit(2)


if not os.path.isfile(args.odb):
    cannot_run(f"no database {args.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    cannot_run(f"{args.odb} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Tiles
tiles = []
for number in range(args.tiles):
    inst = block.findInst(f"u_tile{number}")
    if inst is None or inst.getMaster().getName() != "bp_tile":
        cannot_run(f"no bp_tile instance u_tile{number}")
    if not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "COVER")):
        cannot_run(f"u_tile{number} is not placed")
    tiles.append(inst)

misses = []
boxes = [tile.getBBox() for tile in tiles]
if sorted(range(len(tiles)), key=lambda n: boxes[n].xMin()) != list(range(len(tiles))):
    misses.append("tiles are not in order from west to east")
for tile, box in zip(tiles, boxes):
    print(f"{tile.getName():8s} x {box.xMin() / dbu:9.2f} to {box.xMax() / dbu:9.2f} um, "
          f"y {box.yMin() / dbu:8.2f} um, {tile.getOrient()}")
    if box.yMin() != die.yMin():
        misses.append(f"{tile.getName()} is {(box.yMin() - die.yMin()) / dbu:.2f} um above the south edge")

# Channels
for left, right, left_box, right_box in zip(tiles, tiles[1:], boxes, boxes[1:]):
    width = (right_box.xMin() - left_box.xMax()) / dbu
    verdict = "pass" if 0.0 <= width <= args.max else "FAIL"
    print(f"channel {left.getName()} to {right.getName()}: {width:.2f} um against at most "
          f"{args.max:.2f} um: {verdict}")
    if verdict == "FAIL":
        misses.append(f"channel {left.getName()} to {right.getName()} is {width:.2f} um")

for text in misses:
    print(f"MISS {text}")
print(f"tile_channels: {'FAIL' if misses else 'PASS'} {args.odb}")
sys.exit(1 if misses else 0)
