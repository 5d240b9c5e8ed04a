# ----------------------------------------------------------------------
# check_port_diodes.py
# Antenna diodes wired to tile inputs, tile loads and SRAM inputs
# ----------------------------------------------------------------------

import argparse
import os
import sys
from collections import defaultdict

import odb

DIODE = "sg13g2_antennanp"
LISTED = 40

parser = argparse.ArgumentParser()
parser.add_argument("tile_odb")
parser.add_argument("top_odb", nargs="?")
parser.add_argument("--list", help="file for the top gates that miss, one 'instance pin' a line")
parser.add_argument("--sram-list", help="file for the SRAM inputs that miss, one 'instance pin' a line")
args = parser.parse_args()


def cannot_run(text):
    print(f"check_port_diodes: CANNOT RUN, {text}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path):
        cannot_run(f"no database {path}")
    if os.path.getsize(path) == 0:
        cannot_run(f"{path} is empty")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        cannot_run(f"{path} holds no block")
    return chip.getBlock()


def is_diode(iterm):
    return iterm.getInst().getMaster().getName() == DIODE


def level_of(layer):
    if layer is None or layer.getType() != "ROUTING":
        return 0
    return layer.getRoutingLevel()


# ----------------------------------------------------------------------
# Net connectivity by metal level
# ----------------------------------------------------------------------
#
# Every segment, via and patch of a net's wiring and every pin shape on
# the net is a node. Consecutive elements of a path are joined, as are
# shapes that touch on one metal and a wire end marked on a pin. The
# detailed router ends its wires on pin shapes without the mark, so the
# touch test is what finds most pins. Each join needs the highest routing
# level of its two nodes, so the lowest level at which two pins are
# joined is the metal whose etch first ties them together.

class NetGraph:
    def __init__(self, net):
        self.levels = []
        self.edges = []
        self.shapes = defaultdict(list)
        self.terminals = {}
        self.wired = 0

        for bterm in net.getBTerms():
            boxes = [(box.getTechLayer(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
            self.add_terminal(bterm, boxes)
        for iterm in net.getITerms():
            self.add_terminal(iterm, iterm.getGeometries())

        wire = net.getWire()
        if wire is not None:
            self.decode(wire)
        self.join_touching()
        self.edges.sort(key=lambda edge: edge[0])

    def add_node(self, level):
        self.levels.append(level)
        return len(self.levels) - 1

    def add_shape(self, node, layer, xmin, ymin, xmax, ymax):
        if level_of(layer) > 0:
            self.shapes[layer.getName()].append((xmin, ymin, xmax, ymax, node))

    def join(self, first, second):
        self.edges.append((max(self.levels[first], self.levels[second]), first, second))

    def add_terminal(self, term, boxes):
        terminal = self.add_node(0)
        self.terminals[(type(term).__name__, term.getId())] = terminal
        for layer, box in boxes:
            if level_of(layer) == 0:
                continue
            node = self.add_node(level_of(layer))
            self.add_shape(node, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            self.join(node, terminal)

    def terminal(self, term):
        return self.terminals.get((type(term).__name__, term.getId()))

    def segment(self, layer, start, end, half_width):
        (x0, y0, ext0), (x1, y1, ext1) = start, end
        if (x0, y0) > (x1, y1):
            (x0, y0, ext0), (x1, y1, ext1) = (x1, y1, ext1), (x0, y0, ext0)
        if y0 == y1 and x0 != x1:
            box = (x0 - ext0, y0 - half_width, x1 + ext1, y1 + half_width)
        elif x0 == x1 and y0 != y1:
            box = (x0 - half_width, y0 - ext0, x1 + half_width, y1 + ext1)
        else:
            bloat = max(half_width, ext0, ext1)
            box = (min(x0, x1) - bloat, min(y0, y1) - bloat, max(x0, x1) + bloat, max(y0, y1) + bloat)
        node = self.add_node(level_of(layer))
        self.add_shape(node, layer, *box)
        self.wired += 1
        return node

    def decode(self, wire):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        junctions = {}
        layer = None
        half_width = 0
        point = None
        node = None
        short_to = None

        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            # A virtual wire has no metal, so its path starts unjoined
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                half_width = layer.getWidth() // 2
                point = None
                node = None
                short_to = None
                if opcode == odb.dbWireDecoder.SHORT:
                    short_to = junctions[decoder.getJunctionValue()][1]

            elif opcode == odb.dbWireDecoder.JUNCTION:
                layer = decoder.getLayer()
                half_width = layer.getWidth() // 2
                point, node = junctions[decoder.getJunctionValue()]
                point = (point[0], point[1], half_width)
                short_to = None

            elif opcode == odb.dbWireDecoder.RULE:
                half_width = decoder.getRule().getWidth() // 2

            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                values = decoder.getPoint_ext() if opcode == odb.dbWireDecoder.POINT_EXT else decoder.getPoint()
                ext = values[2] if len(values) > 2 else half_width
                here = (values[0], values[1], ext)
                if point is None:
                    previous = node
                    node = self.add_node(level_of(layer))
                    self.add_shape(node, layer, here[0], here[1], here[0], here[1])
                    if previous is not None:
                        self.join(previous, node)
                    if short_to is not None:
                        self.join(short_to, node)
                        short_to = None
                else:
                    previous = node
                    node = self.segment(layer, point, here, half_width)
                    if previous is not None:
                        self.join(previous, node)
                point = here
                junctions[decoder.getJunctionId()] = (point, node)

            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                level = max(level_of(via.getBottomLayer()), level_of(via.getTopLayer()))
                via_node = self.add_node(level)
                for box in via.getBoxes():
                    self.add_shape(via_node, box.getTechLayer(), point[0] + box.xMin(), point[1] + box.yMin(),
                                   point[0] + box.xMax(), point[1] + box.yMax())
                if node is not None:
                    self.join(node, via_node)
                node = via_node
                self.wired += 1
                layer = decoder.getLayer()
                half_width = layer.getWidth() // 2
                point = (point[0], point[1], half_width)
                junctions[decoder.getJunctionId()] = (point, node)

            # The binding cannot return the patch's deltas, which follow its opcode
            elif opcode == odb.dbWireDecoder.RECT:
                dx0, dy0, dx1, dy1 = [wire.getData(decoder.getJunctionId() + k) for k in range(4)]
                patch = self.add_node(level_of(layer))
                self.add_shape(patch, layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
                self.join(node, patch)
                self.wired += 1

            elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
                term = decoder.getITerm() if opcode == odb.dbWireDecoder.ITERM else decoder.getBTerm()
                terminal = self.terminal(term)
                if terminal is not None and node is not None:
                    self.join(node, terminal)

            opcode = decoder.next()

    def join_touching(self):
        for shapes in self.shapes.values():
            shapes.sort()
            for index, (xmin, ymin, xmax, ymax, node) in enumerate(shapes):
                for other in shapes[index + 1:]:
                    if other[0] > xmax:
                        break
                    if other[1] <= ymax and ymin <= other[3]:
                        self.join(node, other[4])

    def lowest_level(self, first, others):
        parent = list(range(len(self.levels)))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for position, (level, a, b) in enumerate(self.edges):
            parent[find(a)] = find(b)
            last_of_level = position + 1 == len(self.edges) or self.edges[position + 1][0] != level
            if last_of_level and any(find(first) == find(other) for other in others):
                return level
        return None


    def joined_area(self, first, level, layer_levels):
        """Metal area (DBU squared) joined to node first through levels up to level"""
        parent = list(range(len(self.levels)))

        def find(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for edge_level, a, b in self.edges:
            if edge_level > level:
                break
            parent[find(a)] = find(b)
        root = find(first)
        area = 0
        for name, shapes in self.shapes.items():
            if layer_levels[name] > level:
                continue
            for xmin, ymin, xmax, ymax, node in shapes:
                if find(node) == root:
                    area += (xmax - xmin) * (ymax - ymin)
        return area


# ----------------------------------------------------------------------
# Diode judgement for one gate
# ----------------------------------------------------------------------
#
# Wiring from outside the level reaches a gate at the metal that first
# joins the gate to the level's pin (for a top gate, to the tile output
# that drives it). The diode protects the gate from the metal that first
# joins the two, so it must join no later than the pin does.

def judge(graph, gate, pins, net, layer_names):
    gate_node = graph.terminal(gate)
    pin_level = graph.lowest_level(gate_node, [graph.terminal(pin) for pin in pins])
    if pin_level is None:
        return "not wired", "gate not wired to the pin"
    diodes = [graph.terminal(iterm) for iterm in net.getITerms() if is_diode(iterm)]
    if not diodes:
        return "absent", "no diode on the net"
    diode_level = graph.lowest_level(gate_node, diodes)
    if diode_level is None:
        return "not wired", "diode on the net but not wired to the gate"
    if diode_level > pin_level:
        return "joined later", (f"diode joined through {layer_names[diode_level]}, "
                                f"the pin through {layer_names[pin_level]}")
    return None


def gate_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def routed_graph(net, path):
    try:
        graph = NetGraph(net)
    except (KeyError, TypeError) as error:
        cannot_run(f"the wiring of net {net.getName()} in {path} could not be decoded ({error!r})")
    if graph.wired == 0:
        cannot_run(f"net {net.getName()} has no wiring in {path}, which is not routed")
    return graph


def report(misses):
    for name, _, text in misses[:LISTED]:
        print(f"  miss  {name:48s} {text}")
    if len(misses) > LISTED:
        print(f"  ...   {len(misses) - LISTED} more misses")


def counts(misses):
    kinds = [kind for _, kind, _ in misses]
    return ", ".join(f"{kinds.count(kind)} {kind}" for kind in ("absent", "not wired", "joined later"))


# ----------------------------------------------------------------------
# Tile inputs
# ----------------------------------------------------------------------

tile = load(args.tile_odb)
tech = tile.getTech()
layer_names = {layer.getRoutingLevel(): layer.getName()
               for layer in tech.getLayers() if layer.getType() == "ROUTING"}

inputs = 0
tile_misses = []
for port in tile.getBTerms():
    net = port.getNet()
    if port.getIoType() != "INPUT" or net is None:
        continue
    if port.getSigType() != "SIGNAL" or net.getSigType() != "SIGNAL":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_diode(iterm)]
    if not loads:
        continue
    inputs += 1
    graph = routed_graph(net, args.tile_odb)
    for load_pin in loads:
        miss = judge(graph, load_pin, [port], net, layer_names)
        if miss:
            tile_misses.append((f"{port.getName()} at {gate_name(load_pin)}", *miss))
            break
if inputs == 0:
    cannot_run(f"no signal input with a load in {args.tile_odb}")
print(f"tile   {args.tile_odb}: {inputs} signal inputs, {inputs - len(tile_misses)} "
      f"with a diode joined to every gate no later than the pin")
report(tile_misses)

# ----------------------------------------------------------------------
# Top gates driven by the tiles
# ----------------------------------------------------------------------

gates = 0
top_misses = []
if args.top_odb:
    top = load(args.top_odb)
    seen = set()
    for inst in top.getInsts():
        if inst.getMaster().getName() != tile.getName():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or not iterm.isOutputSignal():
                continue
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            sinks = [sink for sink in net.getITerms()
                     if sink.isInputSignal() and not sink.getInst().getMaster().isBlock() and not is_diode(sink)]
            if not sinks:
                continue
            graph = routed_graph(net, args.top_odb)
            drivers = [other for other in net.getITerms()
                       if other.isOutputSignal() and other.getInst().getMaster().getName() == tile.getName()]
            for sink in sinks:
                gates += 1
                miss = judge(graph, sink, drivers, net, layer_names)
                if miss:
                    top_misses.append((gate_name(sink), *miss))
    if gates == 0:
        cannot_run(f"no top gate driven by a {tile.getName()} output in {args.top_odb}")
    print(f"top    {args.top_odb}: {gates} gate inputs driven by tiles, {gates - len(top_misses)} "
          f"with a diode joined no later than the tile's output")
    report(top_misses)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write(f"# Top gates with no diode joined as early as the tile's output, from {args.top_odb}\n")
            handle.write("# Written by scripts/check_port_diodes.py\n")
            for name, _, _ in top_misses:
                handle.write(" ".join(name.rsplit("/", 1)) + "\n")

# ----------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------
#
# Each signal input of a top macro other than the tile is a gate inside
# the SRAM, whose gate area the macro's abstract gives. The gate is
# protected from the lowest metal that joins it to a driver (a cell or
# tile output, or a top input port) or to a diode. Below that metal, the
# stricter form of the kit's antenna deck sums the metal joined to the
# gate over the layers at each etch step and divides by the gate area.
# The SRAM's own wire behind the pin, which the abstract does not carry
# in full, took up to 41% of the limit of 200 in that deck's measurement
# of a clean build's GDS (taken as given, not measured by this project),
# so the metal that the top joins to the pin before it is protected may
# take the other 59%: a pin whose largest such sum is over
# 118 times its gate area is a miss. Wire ends and pin shapes that
# overlap are counted twice, so the sum errs high. Clock inputs are not
# judged, since the flow gives them no diode (bist_bus.tcl).

SRAM_LIMIT = 200.0
SRAM_OWN_SHARE = 0.41
SRAM_BUDGET = SRAM_LIMIT * (1.0 - SRAM_OWN_SHARE)


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    areas = [area for area, _ in model.getGateArea()] if model is not None else []
    if not areas:
        cannot_run(f"no gate area for {gate_name(iterm)} in the abstract of {iterm.getInst().getMaster().getName()}")
    return sum(areas)


def judge_sram(graph, gate, drivers, net, layer_levels, units):
    gate_node = graph.terminal(gate)
    joins = [graph.lowest_level(gate_node, [graph.terminal(term) for term in drivers])]
    diodes = [graph.terminal(iterm) for iterm in net.getITerms() if is_diode(iterm)]
    if diodes:
        joins.append(graph.lowest_level(gate_node, diodes))
    joins = [level for level in joins if level is not None]
    if not joins:
        return "not wired", "neither a driver nor a diode wired to the pin"
    protected = min(joins)
    area = gate_area(gate) * units * units
    worst, worst_level = 0.0, None
    for level in range(1, protected):
        ratio = graph.joined_area(gate_node, level, layer_levels) / area
        if ratio > worst:
            worst, worst_level = ratio, level
    if worst > SRAM_BUDGET:
        kind = "absent" if not diodes else "joined later"
        return kind, (f"ratio {worst:.1f} through {layer_names[worst_level]} against {SRAM_BUDGET:.0f} "
                      f"before {layer_names[protected]} joins a driver or diode")
    return None


sram_inputs = 0
sram_misses = []
if args.top_odb:
    graphs = {}
    layer_levels = {layer.getName(): level_of(layer) for layer in top.getTech().getLayers()}
    units = top.getTech().getDbUnitsPerMicron()
    for inst in top.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName() == tile.getName():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or not iterm.isInputSignal():
                continue
            drivers = [other for other in net.getITerms()
                       if other.isOutputSignal() and not is_diode(other)]
            drivers += [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
            if not drivers:
                cannot_run(f"no driver on net {net.getName()} of {gate_name(iterm)}")
            if net.getId() not in graphs:
                graphs[net.getId()] = routed_graph(net, args.top_odb)
            sram_inputs += 1
            miss = judge_sram(graphs[net.getId()], iterm, drivers, net, layer_levels, units)
            if miss:
                sram_misses.append((gate_name(iterm), *miss))
    if sram_inputs == 0:
        cannot_run(f"no SRAM signal input in {args.top_odb}")
    print(f"sram   {args.top_odb}: {sram_inputs} SRAM signal inputs, {sram_inputs - len(sram_misses)} "
          f"with at most {SRAM_BUDGET:.0f} times the gate area in metal before a driver or diode joins")
    report(sram_misses)
    if args.sram_list:
        with open(args.sram_list, "w") as handle:
            handle.write(f"# SRAM inputs with over {SRAM_BUDGET:.0f} times the gate area in metal before a "
                         f"driver or diode joins, from {args.top_odb}\n")
            handle.write("# Written by scripts/check_port_diodes.py\n")
            for name, _, _ in sram_misses:
                handle.write(" ".join(name.rsplit("/", 1)) + "\n")

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

checked = [(len(tile_misses), inputs, "tile inputs")]
if args.top_odb:
    checked.append((len(top_misses), gates, "top gate inputs"))
    checked.append((len(sram_misses), sram_inputs, "SRAM inputs"))
if tile_misses or top_misses or sram_misses:
    shown = " and ".join(f"{missed} of {total} {kind}" for missed, total, kind in checked)
    print(f"check_port_diodes: FAIL, {shown} with a gate that its diode joins later than its pin "
          f"or not at all ({counts(tile_misses + top_misses + sram_misses)})")
    sys.exit(1)
shown = " and ".join(f"{total} {kind}" for _, total, kind in checked)
print(f"check_port_diodes: PASS, {shown} with a diode joined to each gate no later than the pin")
