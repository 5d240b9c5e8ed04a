# ----------------------------------------------------------------------
# check_floorplan.py
# Placed database held to the floorplan and scan targets
# ----------------------------------------------------------------------
#
# Run inside OpenROAD with the flow's settings in the environment:
#   make -C flow check-tile check-top

import fnmatch
import os
import re
import sys

import odb

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

TILE_UTILIZATION     = 58.0
TILE_UTILIZATION_TOL = 3.0
TILE_CHANNEL_MAX     = 12.0
DIE_ASPECT           = 2.5
DIE_ASPECT_TOL       = 0.2
PIN_CHANNELS         = (180.0, 136.0, 120.0)
ROW_HEIGHT           = 3.78
TOLERANCE            = 0.01

# The clock tree, hold buffers and repair after placement add about 10%
# to the tile's cell area, so a database from before the tree (flow stages
# 1 to 3) is held to 58% / 1.10 = 52.7% within the same 3 points, and
# every later one to 58%.
TREE_AND_REPAIR_GROWTH = 1.10

LEVELS = {
    "bp_tile": {
        "top_layer": "Metal4",
        "supply_layer": "Metal4",
        "sides": [
            ("west",  ["vb_in_*", "cc_in_*", "st_in_*", "scan_in*"]),
            ("east",  ["vb_out_*", "cc_out_*", "st_out_*", "scan_out*"]),
            ("north", ["clk", "rst_n", "scan_en", "test_mode", "tile_id*",
                       "rq0_*", "rq1_*", "rd0_*", "rd1_*", "ac_*"]),
        ],
        "middle": ["rq0_*", "rq1_*", "rd0_*", "rd1_*"],
        "chains": [0, 1, 2, 3],
    },
    "hesdin_bp": {
        "top_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "sides": [
            ("west",  ["fp_*", "axil_*"]),
            ("east",  ["dr_*", "irq"]),
            ("north", ["bist_*", "scan_*", "test_mode", "clk", "rst_n"]),
        ],
        "middle": ["clk", "rst_n"],
        "chains": [4, 5, 6, 7],
        "macro_chains": [0, 1, 2, 3],
    },
}

misses = []
notes = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def note(text):
    notes.append(text)
    print(f"     {text}")


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    box = box_um(block, bterm.getBBox())
    gaps = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= TOLERANCE else None


def pin_layers(bterm):
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer())
    return layers


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def is_lockup(inst):
    return inst.getMaster().getName().startswith("sg13g2_dll")


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def driven_by_port(net, port):
    """Whether a net comes from the port, through any buffers."""
    for _ in range(16):
        if any(b.getName() == port for b in net.getBTerms()):
            return True
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def scan_sink(net, scan_enable):
    """The next scan element behind a net, through any repair buffers, and
    its output pin: a flop's SCD, a lockup's or tail flop's D, the gate
    that holds scan_out low outside shift, or a block's scan_in."""
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop(0)
        if current.getId() in visited:
            continue
        visited.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            name = iterm.getMTerm().getName()
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if name == "SCD":
                return iterm, "Q"
            if name == "D" and (is_lockup(inst) or inst.getName().startswith("scan_tail_")):
                return iterm, "Q"
            if master.startswith("sg13g2_and2") and name in ("A", "B"):
                other = inst.findITerm("B" if name == "A" else "A").getNet()
                if other is not None and driven_by_port(other, scan_enable):
                    return iterm, "X"
            if inst.getMaster().isBlock() and name.startswith("scan_in["):
                return iterm, name.replace("scan_in", "scan_out")
            if is_buffer(inst):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return None, None


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_pins(block, rules):
    die = box_um(block, block.getDieArea())
    for bterm in signal_bterms(block):
        name = bterm.getName()
        expected = [side for side, patterns in rules["sides"] if matches(name, patterns)]
        if not expected:
            miss(f"pin {name} has no stated side")
            continue
        if bterm.getFirstPinPlacementStatus() == "NONE" or not bterm.getBPins():
            miss(f"pin {name} is not placed")
            continue
        side = pin_side(block, bterm)
        if side != expected[0]:
            miss(f"pin {name} is on the {side or 'inside'} edge, stated {expected[0]}")
        if matches(name, rules["middle"]) and side == "north":
            box = box_um(block, bterm.getBBox())
            middle = (die[0] + die[2]) / 2.0
            if abs((box[0] + box[2]) / 2.0 - middle) > 0.25 * (die[2] - die[0]):
                miss(f"pin {name} is not near the middle of the north edge")


def check_twins(block):
    pairs = 0
    for bterm in signal_bterms(block):
        name = bterm.getName()
        twin_name = re.sub(r"^(vb|cc|st)_in_", r"\1_out_", name)
        twin_name = re.sub(r"^scan_in\[", "scan_out[", twin_name)
        if twin_name == name:
            continue
        twin = block.findBTerm(twin_name)
        if twin is None:
            miss(f"pin {name} has no east twin {twin_name}")
            continue
        west = box_um(block, bterm.getBBox())
        east = box_um(block, twin.getBBox())
        offset = abs((west[1] + west[3]) - (east[1] + east[3])) / 2.0
        if offset > TOLERANCE:
            miss(f"pins {name} and {twin_name} are {offset:.3f} um apart in y")
        pairs += 1
    note(f"{pairs} west/east pin pairs compared")


def before_tree(path):
    stage = re.match(r"(\d)_", os.path.basename(path))
    return stage is not None and int(stage.group(1)) <= 3


def check_utilization(block, path):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isBlock():
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    target = TILE_UTILIZATION
    stage = "final"
    if before_tree(path):
        target = TILE_UTILIZATION / TREE_AND_REPAIR_GROWTH
        stage = "before the clock tree"
    note(f"utilization {utilization:.1f}% ({cell_area:.0f} um2 of cells in {core_area:.0f} um2 of core), "
         f"{stage} target {target:.1f}%")
    if abs(utilization - target) > TILE_UTILIZATION_TOL:
        miss(f"tile utilization {utilization:.1f}%, {stage} target {target:.1f}% "
             f"within {TILE_UTILIZATION_TOL:.0f} points")


def check_outline(block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    note(f"die {width:.2f} x {height:.2f} um, {aspect:.2f} times as wide as tall")
    if abs(aspect - DIE_ASPECT) > DIE_ASPECT_TOL:
        miss(f"die is {aspect:.2f} times as wide as tall, stated {DIE_ASPECT} "
             f"within {DIE_ASPECT_TOL}")


def check_macros(block):
    die = box_um(block, block.getDieArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    boxes = {}
    for inst in macros:
        box = box_um(block, inst.getBBox())
        boxes[inst.getName()] = box
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED"):
            miss(f"macro {inst.getName()} is not placed")
        if box[0] < die[0] - TOLERANCE or box[1] < die[1] - TOLERANCE \
                or box[2] > die[2] + TOLERANCE or box[3] > die[3] + TOLERANCE:
            miss(f"macro {inst.getName()} lies outside the die")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE \
                    and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE:
                miss(f"macros {first} and {second} overlap")
    note(f"{len(macros)} macros inside the die checked for overlap")
    return macros


def instance_number(inst, stem):
    found = re.search(stem + r"(\d+)", inst.getName())
    return int(found.group(1)) if found else None


def check_tiles_and_banks(block, macros):
    die = box_um(block, block.getDieArea())
    tiles = sorted((i for i in macros if i.getMaster().getName() == "bp_tile"),
                   key=lambda i: i.getBBox().xMin())
    if len(tiles) != 4:
        miss(f"{len(tiles)} bp_tile instances, expected 4")
        return
    boxes = [box_um(block, t.getBBox()) for t in tiles]
    for tile, box in zip(tiles, boxes):
        if box[1] - die[1] > TOLERANCE:
            miss(f"{tile.getName()} is {box[1] - die[1]:.2f} um above the south edge")
    order = [instance_number(t, "u_tile") for t in tiles]
    if order != [0, 1, 2, 3]:
        miss(f"tiles from west to east are {order}, expected 0 to 3")
    for left, right, box_left, box_right in zip(tiles, tiles[1:], boxes, boxes[1:]):
        channel = box_right[0] - box_left[2]
        note(f"channel {left.getName()} to {right.getName()}: {channel:.2f} um")
        if channel > TILE_CHANNEL_MAX + TOLERANCE or channel < 0:
            miss(f"channel between {left.getName()} and {right.getName()} is {channel:.2f} um")
    note(f"margins beside the tile row: west {boxes[0][0] - die[0]:.2f} um, "
         f"east {die[2] - boxes[-1][2]:.2f} um")

    banks = [i for i in macros if i.getMaster().getName().startswith("RM_IHPSG13_")]
    footprint = [b for b in banks if instance_number(b, "u_fbank") is not None]
    accumulator = [b for b in banks if instance_number(b, "u_abank") is not None]
    if len(footprint) != 8 or len(accumulator) != 4:
        miss(f"{len(footprint)} footprint and {len(accumulator)} accumulator banks, expected 8 and 4")

    # Pins south: every signal pin of the bank lies on its bottom edge
    note(f"{len(banks)} banks checked for pins on their south edge")
    for bank in banks:
        box = bank.getBBox()
        for iterm in bank.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            if pin_box.yMin() - box.yMin() > 1 * block.getDbUnitsPerMicron():
                miss(f"{bank.getName()} ({bank.getOrient()}) has pin "
                     f"{iterm.getMTerm().getName()} off its south edge")
                break

    # Row 1 and row 2 hold the footprint banks, row 3 the accumulators
    if footprint and accumulator:
        top_footprint = max(box_um(block, b.getBBox())[3] for b in footprint)
        low_accumulator = min(box_um(block, b.getBBox())[1] for b in accumulator)
        if low_accumulator < top_footprint - TOLERANCE:
            miss("accumulator banks are not in the row north of the footprint banks")
        rows = sorted({round(box_um(block, b.getBBox())[1], 2) for b in footprint})
        if len(rows) != 2:
            miss(f"footprint banks lie in {len(rows)} rows, expected 2")

        # Rows snap to the row grid, so a pin channel may come out up to
        # half a row short of its height
        below = max(b[3] for b in boxes)
        bottoms = sorted({round(box_um(block, b.getBBox())[1], 2) for b in banks})
        if len(bottoms) != len(PIN_CHANNELS):
            miss(f"banks lie in {len(bottoms)} rows, expected {len(PIN_CHANNELS)}")
        for bottom, pin_channel in zip(bottoms, PIN_CHANNELS):
            channel = bottom - below
            note(f"pin channel under the bank row at y {bottom:.2f} um: {channel:.2f} um")
            if channel < pin_channel - ROW_HEIGHT / 2.0:
                miss(f"pin channel under the bank row at y {bottom:.2f} um is {channel:.2f} um")
            below = max(box_um(block, b.getBBox())[3] for b in banks
                        if abs(box_um(block, b.getBBox())[1] - bottom) < TOLERANCE)
        for bank in accumulator:
            number = instance_number(bank, "u_abank")
            box = box_um(block, bank.getBBox())
            centre = (box[0] + box[2]) / 2.0
            tile_box = boxes[number] if number is not None and number < 4 else None
            if tile_box is None or not tile_box[0] <= centre <= tile_box[2]:
                miss(f"{bank.getName()} is not above u_tile{number}")
        for bank in banks:
            if box_um(block, bank.getBBox())[1] < max(b[3] for b in boxes) - TOLERANCE:
                miss(f"{bank.getName()} overlaps the tile row")


def check_layers(block, tech, rules):
    top = tech.findLayer(rules["top_layer"])
    supply = tech.findLayer(rules["supply_layer"])
    setting = os.environ.get("MAX_ROUTING_LAYER", "")
    if setting != rules["top_layer"]:
        miss(f"MAX_ROUTING_LAYER is '{setting}', stated {rules['top_layer']}")
    for bterm in block.getBTerms():
        limit = supply if bterm.getSigType() in ("POWER", "GROUND") else top
        for layer in pin_layers(bterm):
            if layer.getRoutingLevel() > limit.getRoutingLevel():
                miss(f"pin {bterm.getName()} on {layer.getName()}, above {limit.getName()}")
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        limit = supply if special else top
        if special:
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layer = wire.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                        miss(f"supply net {net.getName()} has wires on {layer.getName()}")
                        break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                    miss(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    note(f"routing stops at {rules['top_layer']}, supplies at {rules['supply_layer']}")


def reaches_port(net, port):
    pending = [net]
    while pending:
        current = pending.pop(0)
        if any(b.getName() == port for b in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and is_buffer(inst):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return False


def trace_chain(block, chain, first_bterm, last_bterm):
    scan_enable = "scan_en"
    net = first_bterm.getNet()
    flops = 0
    blocks = []
    previous = None
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        if reaches_port(net, last_bterm.getName()):
            return flops, previous, blocks
        sink, output_name = scan_sink(net, scan_enable)
        if sink is None:
            miss(f"chain {chain} breaks at net {net.getName()}")
            return None, None, blocks
        inst = sink.getInst()
        if sink.getMTerm().getName() == "SCD":
            flops += 1
            previous = inst
        if inst.getMaster().isBlock():
            blocks.append(inst.getName())
        output = inst.findITerm(output_name)
        net = output.getNet() if output is not None else None
    miss(f"chain {chain} does not reach {last_bterm.getName()}")
    return None, None, blocks


def check_chains(block, rules):
    scan_flops = [i for i in block.getInsts()
                  if i.findITerm("SCD") is not None and i.findITerm("SCE") is not None]
    if not scan_flops:
        note("no scan flops yet: chains not judged")
        return
    stitched = [i for i in scan_flops if i.findITerm("SCD").getNet() is not None]
    if not stitched:
        miss(f"{len(scan_flops)} scan flops, none stitched")
        return
    total = 0
    for chain in rules["chains"] + rules.get("macro_chains", []):
        first = block.findBTerm(f"scan_in[{chain}]")
        last = block.findBTerm(f"scan_out[{chain}]")
        if first is None or last is None:
            miss(f"chain {chain} has no scan_in/scan_out port")
            continue
        flops, final, blocks = trace_chain(block, chain, first, last)
        if flops is None:
            continue
        total += flops
        if final is not None and "stage1_q" in final.getName():
            miss(f"chain {chain} ends on synchronizer first stage {final.getName()}")
        through = f" through {', '.join(blocks)}" if blocks else ""
        note(f"chain {chain}: {first.getName()} to {last.getName()}, {flops} flops{through}")
    if total != len(scan_flops):
        miss(f"chains hold {total} of {len(scan_flops)} scan flops")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    level = os.environ.get("CHECK_LEVEL", os.environ.get("DESIGN_NAME", ""))
    path = os.environ.get("CHECK_ODB",
                          os.path.join(os.environ.get("RESULTS_DIR", "."), "3_place.odb"))
    if level not in LEVELS:
        print(f"MISS unknown level '{level}'")
        sys.exit(2)
    if not os.path.exists(path):
        print(f"MISS no database {path}")
        sys.exit(2)

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    rules = LEVELS[level]
    print(f"check_floorplan {level} {path}")

    check_pins(block, rules)
    check_layers(block, tech, rules)
    if level == "bp_tile":
        check_utilization(block, path)
        check_twins(block)
    else:
        check_outline(block)
        macros = check_macros(block)
        check_tiles_and_banks(block, macros)
    check_chains(block, rules)

    print(f"check_floorplan {level}: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
