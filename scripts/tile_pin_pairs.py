# ----------------------------------------------------------------------
# tile_pin_pairs.py
# Feedthrough pin pairs of the tile at equal offsets
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

RESULTS = "build/flow/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default=f"{RESULTS}/6_final.odb")
parser.add_argument("--lef", default="build/flow/bp_tile/views/bp_tile.lef")
parser.add_argument("--tech-lef", default=f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
parser.add_argument("--report", default="build/layoutcheck/tile_pin_pairs.txt")
parser.add_argument("--tiles", type=int, default=4)
args = parser.parse_args()


def cannot_run(text):
    print(f"tile_pin_pairs: CANNOT RUN, {text}")
    sys.exit(2)


def twin_of(name):
    """East twin of a west feedthrough pin, or None."""
    twin = re.sub(r"^(vb|cc|st)_in_", r"\1_out_", name)
    twin = re.sub(r"^scan_in(\[\d+\])$", r"scan_out\1", twin)
    return twin if twin != name else None


def is_east(name):
    return re.match(r"^((vb|cc|st)_out_|scan_out\[)", name) is not None


for path in (args.lef, args.tech_lef, args.odb):
    if not os.path.isfile(path):
        cannot_run(f"no file {path}")

rows = []
misses = []


def record(level, net, east, west, east_y, west_y, problem=None):
    if problem is None and east_y != west_y:
        problem = "offsets differ"
    rows.append((level, net, east, west, east_y, west_y, problem))
    if problem:
        misses.append(f"{level} {east} / {west}: {problem}")


# ----------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------

library = odb.dbDatabase.create()
odb.read_lef(library, args.tech_lef)
if library.getTech() is None or odb.read_lef(library, args.lef) is None:
    cannot_run(f"LEF not read: {args.tech_lef}, {args.lef}")
master = library.findMaster("bp_tile")
if master is None:
    cannot_run(f"no bp_tile macro in {args.lef}")
dbu = library.getTech().getDbUnitsPerMicron()


def pin_box(mterm):
    boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


pins = {mterm.getName(): pin_box(mterm) for mterm in master.getMTerms()}
west_pins = sorted(name for name in pins if twin_of(name))
east_pins = sorted(name for name in pins if is_east(name))
if not west_pins:
    cannot_run(f"no feedthrough pins in {args.lef}")

for west in west_pins:
    east = twin_of(west)
    west_box = pins[west]
    east_box = pins.get(east)
    if east_box is None or west_box is None:
        record("bp_tile.lef", "-", east, west, None, None, "no twin" if east_box is None else "no shape")
        continue
    problem = None
    if west_box[0] != 0:
        problem = "west pin off the west edge"
    elif east_box[2] != master.getWidth():
        problem = "east pin off the east edge"
    record("bp_tile.lef", "-", east, west, (east_box[1] + east_box[3]) / 2 / dbu,
           (west_box[1] + west_box[3]) / 2 / dbu, problem)
for east in east_pins:
    if east not in {twin_of(west) for west in west_pins}:
        record("bp_tile.lef", "-", east, "-", None, None, "no twin")

# ----------------------------------------------------------------------
# Tile-to-tile nets of the top
# ----------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    cannot_run(f"{args.odb} holds no block")
top_dbu = block.getDbUnitsPerMicron()
tiles = [block.findInst(f"u_tile{number}") for number in range(args.tiles)]
if None in tiles:
    cannot_run(f"{args.odb} lacks one of u_tile0 to u_tile{args.tiles - 1}")


def centre_y(iterm):
    box = iterm.getBBox()
    return (box.yMin() + box.yMax()) / 2 / top_dbu


# Antenna diodes are the only other cells allowed on a channel net
for left, right in zip(tiles, tiles[1:]):
    for west in west_pins:
        east = twin_of(west)
        source = left.findITerm(east)
        sink = right.findITerm(west)
        label_east = f"{left.getName()}/{east}"
        label_west = f"{right.getName()}/{west}"
        if source is None or sink is None:
            record("hesdin_bp", "-", label_east, label_west, None, None, "pin missing")
            continue
        net = source.getNet()
        if net is None:
            record("hesdin_bp", "-", label_east, label_west, None, None, "east pin unconnected")
            continue
        problem = None
        if sink.getNet() is None or sink.getNet().getId() != net.getId():
            problem = "west pin on another net"
        others = [i for i in net.getITerms()
                  if i.getInst().getId() not in (left.getId(), right.getId())
                  and i.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if problem is None and (others or net.getBTerms()):
            problem = f"{len(others)} other cells and {len(net.getBTerms())} ports on the net"
        record("hesdin_bp", net.getName(), label_east, label_west,
               centre_y(source), centre_y(sink), problem)

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------


def microns(value):
    return "-" if value is None else f"{value:.3f}"


os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as report:
    report.write("Tile-to-tile pin pairs at equal offsets (y in um)\n")
    report.write(f"tile abstract  {args.lef}\n")
    report.write(f"top database   {args.odb}\n\n")
    header = f"{'Level':12s} {'East pin':26s} {'West pin':26s} {'East y':>10s} {'West y':>10s}  {'Net':20s} Result"
    report.write(header + "\n" + "-" * len(header) + "\n")
    for level, net, east, west, east_y, west_y, problem in rows:
        report.write(f"{level:12s} {east:26s} {west:26s} {microns(east_y):>10s} {microns(west_y):>10s}  "
                     f"{net:20s} {problem or 'equal'}\n")
    report.write(f"\n{len(rows)} pairs, {len(misses)} misses\n")

abstract_count = sum(1 for row in rows if row[0] == "bp_tile.lef")
print(f"{abstract_count} twin pairs in the abstract, {len(rows) - abstract_count} tile-to-tile nets, "
      f"table in {args.report}")
for text in misses:
    print(f"MISS {text}")
print(f"tile_pin_pairs: {'FAIL' if misses else 'PASS'}")
sys.exit(1 if misses else 0)
