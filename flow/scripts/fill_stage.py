# ----------------------------------------------------------------------
# fill_stage.py
# Fill stage of a level: decap cells in place of plain fill cells, then
# metal fill by the flow's density_fill, on the routed database after the
# level's last ECO or diode pass and before its GDS
# ----------------------------------------------------------------------
#
# Run inside OpenROAD (openroad -python) through the flow's run target,
# with the flow's settings in the environment (flow/Makefile, tile-fill
# and top-fill). It reads 5_route.odb as the last pass left it, keeps a
# copy as 5_fill_input.odb and writes the filled database back to
# 5_route.odb, which the finish stage then reads.
#
# Every site of a row holds a cell, and sign-off allows no device layer
# of fill over a cell, so Activ and GatPoly are raised by the kit's decap
# cells (sg13g2_decap_8 and sg13g2_decap_4) in runs of plain fill cells.
# A decap's Metal1 covers most of its area; where the router left a
# Metal1 shape (a pin access patch or a via's landing) near the run, the
# plain fill cells stay. The metal fill follows the platform's fill rules
# with the layers and outline spacing of FILL_LAYERS and
# FILL_OUTLINE_SPACE (flow/scripts/fill_rules.py), kept off the layers
# that FILL_KEEPOUT names over the macros (the tiles and SRAMs at the top)
# and off the port pins.
#
# Settings (environment):
#   RESULTS_DIR, PLATFORM_DIR       the flow's
#   FILL_RULES                      rules file written by fill_rules.py
#   FILL_DECAP_CLEARANCE            um from a decap to a routed Metal1 shape
#   FILL_KEEPOUT                    MASTER=LAYER,LAYER ... (optional): no
#                                   fill on those layers over the master's
#                                   instances

import json
import os
import shutil
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]
SOURCE = os.path.join(RESULTS, "5_route.odb")
KEPT = os.path.join(RESULTS, "5_fill_input.odb")

PLAIN_FILL = ("sg13g2_fill_1", "sg13g2_fill_2")
# Largest first, by their widths in sites
DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")


def fail(message):
    print(f"fill_stage: ERROR {message}")
    sys.exit(1)


shutil.copyfile(SOURCE, KEPT)
tech = Tech()
design = Design(tech)
design.readDb(KEPT)
db = tech.getDB()
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
# The stage fills a database once: one that has fill already is the
# stage's own output, and filling it again would double the metal fill
if len(list(block.getFills())) > 0:
    fail(f"{SOURCE} has metal fill already; start from the last pass's database")


def um(value):
    return value / dbu


# ----------------------------------------------------------------------
# Routed Metal1 shapes, from every signal net's wire and every special
# wire that is not a row rail
# ----------------------------------------------------------------------

metal1 = db.getTech().findLayer("Metal1")
clearance = int(round(float(os.environ.get("FILL_DECAP_CLEARANCE", "0.3")) * dbu))


def wire_metal1_boxes(wire):
    """Metal1 boxes of a routed wire: path segments, patches and the
    Metal1 parts of vias, each as (x0, y0, x1, y1)"""
    boxes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    half = 0
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
            point = None
            if opcode == odb.dbWireDecoder.VWIRE:
                layer = None
        elif opcode == odb.dbWireDecoder.RULE:
            half = decoder.getRule().getWidth() // 2
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint_ext() if opcode == odb.dbWireDecoder.POINT_EXT else decoder.getPoint()
            here = (values[0], values[1])
            if layer is not None and layer.getName() == "Metal1":
                bloat = max(half, values[2] if len(values) > 2 else half)
                if point is None:
                    boxes.append((here[0] - bloat, here[1] - bloat, here[0] + bloat, here[1] + bloat))
                else:
                    boxes.append((min(point[0], here[0]) - bloat, min(point[1], here[1]) - bloat,
                                  max(point[0], here[0]) + bloat, max(point[1], here[1]) + bloat))
            point = here
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if point is not None:
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal1":
                        boxes.append((point[0] + box.xMin(), point[1] + box.yMin(),
                                      point[0] + box.xMax(), point[1] + box.yMax()))
            layer = decoder.getLayer()
            half = layer.getWidth() // 2
        elif opcode == odb.dbWireDecoder.RECT:
            if layer is not None and layer.getName() == "Metal1" and point is not None:
                dx0, dy0, dx1, dy1 = [wire.getData(decoder.getJunctionId() + k) for k in range(4)]
                boxes.append((point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
        opcode = decoder.next()
    return boxes


rows = list(block.getRows())
if not rows:
    fail("the database has no rows")
row_height = rows[0].getSite().getHeight()
row_edges = sorted({row.getBBox().yMin() for row in rows} | {row.getBBox().yMax() for row in rows})
rail_half = int(round(0.22 * dbu))


def on_rail(box):
    """A special wire's Metal1 box that lies inside a row edge's rail band"""
    x0, y0, x1, y1 = box
    for edge in row_edges:
        if y0 >= edge - rail_half - 1 and y1 <= edge + rail_half + 1:
            return True
    return False


# Boxes binned by row band, so that a run looks only at its own row
bin_size = row_height
bins = {}


def add_obstacle(box):
    x0, y0, x1, y1 = box
    for index in range(int((y0 - clearance) // bin_size), int((y1 + clearance) // bin_size) + 1):
        bins.setdefault(index, []).append(box)


signal_boxes = 0
special_boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        for box in wire_metal1_boxes(wire):
            add_obstacle(box)
            signal_boxes += 1
    for swire in net.getSWires():
        for sbox in swire.getWires():
            shapes = []
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for vbox in via.getBoxes():
                    if vbox.getTechLayer() is not None and vbox.getTechLayer().getName() == "Metal1":
                        shapes.append((x + vbox.xMin(), y + vbox.yMin(), x + vbox.xMax(), y + vbox.yMax()))
            elif sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == "Metal1":
                shapes.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
            for shape in shapes:
                if not on_rail(shape):
                    add_obstacle(shape)
                    special_boxes += 1
print(f"fill_stage: {signal_boxes} routed Metal1 shapes on signal nets, "
      f"{special_boxes} on supply nets off the rails")


def clear(x0, y0, x1, y1):
    """No routed Metal1 shape within the clearance of the box"""
    for index in range(int(y0 // bin_size), int(y1 // bin_size) + 1):
        for bx0, by0, bx1, by1 in bins.get(index, ()):
            if bx0 < x1 + clearance and bx1 > x0 - clearance and \
               by0 < y1 + clearance and by1 > y0 - clearance:
                return False
    return True


# ----------------------------------------------------------------------
# Decap cells in runs of plain fill cells
# ----------------------------------------------------------------------

masters = {name: db.findMaster(name) for name in PLAIN_FILL + DECAPS}
for name, master in masters.items():
    if master is None:
        fail(f"no master {name}")
site_width = rows[0].getSite().getWidth()
widths = {name: masters[name].getWidth() // site_width for name in masters}

supply = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        supply[net.getSigType()] = supply.get(net.getSigType(), []) + [net]
if len(supply.get("POWER", [])) != 1 or len(supply.get("GROUND", [])) != 1:
    fail(f"expected one power and one ground net, found {supply}")
vdd = supply["POWER"][0]
vss = supply["GROUND"][0]

# Plain fill cells grouped by row (y and orientation) and sorted by x
runs_by_row = {}
for inst in block.getInsts():
    if inst.getMaster().getName() in PLAIN_FILL:
        x, y = inst.getLocation()
        runs_by_row.setdefault((y, inst.getOrient()), []).append(inst)

count = {name: 0 for name in DECAPS + PLAIN_FILL}
removed = 0
kept_sites = 0
serial = 0


def place(name, x, y, orient):
    global serial
    while block.findInst(f"FILLER_DECAP_{serial}") is not None:
        serial += 1
    inst = odb.dbInst_create(block, masters[name], f"FILLER_DECAP_{serial}")
    serial += 1
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    for iterm in inst.getITerms():
        signal = iterm.getMTerm().getSigType()
        if signal == "POWER":
            iterm.connect(vdd)
        elif signal == "GROUND":
            iterm.connect(vss)
    count[name] += 1


for (y, orient), insts in sorted(runs_by_row.items(), key=lambda item: item[0][0]):
    insts.sort(key=lambda inst: inst.getLocation()[0])
    # Runs of abutting plain fill cells
    runs = []
    for inst in insts:
        x = inst.getLocation()[0]
        if runs and runs[-1][-1].getLocation()[0] + runs[-1][-1].getMaster().getWidth() == x:
            runs[-1].append(inst)
        else:
            runs.append([inst])
    for run in runs:
        start = run[0].getLocation()[0]
        sites = sum(inst.getMaster().getWidth() for inst in run) // site_width
        if sites < widths["sg13g2_decap_4"]:
            continue
        top = y + row_height
        # A layout of the run: decaps where clear, plain fill elsewhere
        layout = []
        position = 0
        while position < sites:
            placed = False
            for name in DECAPS:
                width = widths[name]
                if position + width <= sites:
                    x0 = start + position * site_width
                    if clear(x0, y, x0 + width * site_width, top):
                        layout.append((name, position))
                        position += width
                        placed = True
                        break
            if not placed:
                layout.append((None, position))
                position += 1
        if not any(name for name, _ in layout):
            continue
        for inst in run:
            odb.dbInst_destroy(inst)
            removed += 1
        # Plain sites between decaps become fill_2 and fill_1 cells
        gap = []

        def flush():
            global kept_sites
            position = 0
            while position < len(gap):
                if position + 1 < len(gap) and gap[position + 1] == gap[position] + 1:
                    place("sg13g2_fill_2", start + gap[position] * site_width, y, orient)
                    position += 2
                else:
                    place("sg13g2_fill_1", start + gap[position] * site_width, y, orient)
                    position += 1
            kept_sites += len(gap)
            gap.clear()

        for name, position in layout:
            if name is None:
                gap.append(position)
            else:
                flush()
                place(name, start + position * site_width, y, orient)
        flush()

print(f"fill_stage: {removed} plain fill cells taken out; placed "
      + ", ".join(f"{count[name]} {name}" for name in DECAPS + PLAIN_FILL)
      + f"; {kept_sites} sites stay plain fill")

# ----------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------

# density_fill keeps out of no obstruction, so the fill over the
# instances of FILL_KEEPOUT is taken out again afterwards, on the layers
# named for their masters: every fill shape that comes nearer to such an
# instance's outline than the platform's space from fill to other shapes
# (space_to_non_fill of the layer's rules).
with open(os.environ["FILL_RULES"]) as handle:
    rules_layers = json.load(handle)["layers"]
keepout = {}
for entry in os.environ.get("FILL_KEEPOUT", "").split():
    master_name, _, layer_names = entry.partition("=")
    layers = layer_names.split(",")
    if db.findMaster(master_name) is None or not layer_names or \
       any(db.getTech().findLayer(name) is None for name in layers):
        fail(f"FILL_KEEPOUT entry {entry} names no master or an unknown layer")
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    if not instances:
        fail(f"FILL_KEEPOUT names {master_name}, of which the block has no instance")
    for name in layers:
        if name not in rules_layers:
            fail(f"FILL_KEEPOUT names {name}, which the fill rules do not fill")
        space = int(round(rules_layers[name]["non-opc"]["space_to_non_fill"] * dbu))
        for inst in instances:
            box = inst.getBBox()
            keepout.setdefault(name, []).append((box.xMin() - space, box.yMin() - space,
                                                 box.xMax() + space, box.yMax() + space))
    print(f"fill_stage: fill kept off {layer_names} over {len(instances)} instances of {master_name}")

# density_fill keeps out of routed wires but not of the port pins, and
# at the top it left Metal3 fill on three AXI4-Lite address pins at the
# die's west edge, so fill is also taken out around every pin shape
pins = 0
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in rules_layers:
                continue
            space = int(round(rules_layers[layer.getName()]["non-opc"]["space_to_non_fill"] * dbu))
            keepout.setdefault(layer.getName(), []).append((box.xMin() - space, box.yMin() - space,
                                                            box.xMax() + space, box.yMax() + space))
            pins += 1
print(f"fill_stage: fill kept off {pins} port pin shapes")

design.evalTclString(f"density_fill -rules {os.environ['FILL_RULES']}")

taken_out = 0
if keepout:
    for fill in list(block.getFills()):
        boxes = keepout.get(fill.getTechLayer().getName())
        if not boxes:
            continue
        rect = fill.getRect()
        for x0, y0, x1, y1 in boxes:
            if rect.xMin() < x1 and rect.xMax() > x0 and rect.yMin() < y1 and rect.yMax() > y0:
                odb.dbFill_destroy(fill)
                taken_out += 1
                break
    print(f"fill_stage: {taken_out} fill shapes taken out over the kept-out instances and around the pins")

fills = {}
for fill in block.getFills():
    name = fill.getTechLayer().getName()
    fills[name] = fills.get(name, 0) + 1
if not fills:
    fail("density_fill added no fill shape")
print("fill_stage: fill shapes " + ", ".join(f"{name} {fills[name]}" for name in sorted(fills)))

design.writeDb(SOURCE)
print("fill_stage: wrote " + SOURCE)
