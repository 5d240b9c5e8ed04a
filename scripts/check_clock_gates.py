# ----------------------------------------------------------------------
# check_clock_gates.py
# Clock gates and their test enables in each netlist
# ----------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

FLOW = "build/flow"
TILE = f"{FLOW}/bp_tile/results/ihp-sg13g2/bp_tile/base"
TOP = f"{FLOW}/hesdin_bp/results/ihp-sg13g2/hesdin_bp/base"
INPUTS = [f"{TILE}/1_2_yosys.v", f"{TILE}/6_final.odb",
          f"{TOP}/1_2_yosys.v", f"{TOP}/6_final.odb"]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="*", default=INPUTS,
                    help="database (.odb) or flat Verilog netlist (.v)")
parser.add_argument("--liberty", default=LIBERTY)
parser.add_argument("--scan-enable", default="scan_en")
args = parser.parse_args()

GATE_MASTER = "sg13g2_slgcp_1"
WRAPPER_CELL = "u_cell"
TRACE_DEPTH = 64


class CannotRun(Exception):
    pass


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


# ----------------------------------------------------------------------
# Kit Liberty: clock-gate cells and pin directions
# ----------------------------------------------------------------------

def read_liberty(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no Liberty {path}")
    outputs = collections.defaultdict(set)
    gates = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gates.add(cell)
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if GATE_MASTER not in gates or "sg13g2_buf_1" not in outputs:
        raise CannotRun(f"{path} has no {GATE_MASTER} or sg13g2_buf_1")
    return gates, outputs


# ----------------------------------------------------------------------
# Database through OpenROAD
# ----------------------------------------------------------------------

class Database:
    def __init__(self, path):
        try:
            import odb
        except ImportError:
            raise CannotRun(f"{path} needs openroad -python")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        chip = database.getChip()
        self.block = chip.getBlock() if chip else None
        if self.block is None:
            raise CannotRun(f"{path} holds no block")
        self.level = self.block.getName()

    def instances(self):
        for inst in self.block.getInsts():
            yield inst.getName().replace("\\", ""), inst.getMaster().getName(), inst

    def pin_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm is not None else None

    def macro_pin(self, inst, pin):
        return inst.getMaster().isBlock() and inst.findITerm(pin) is not None

    def driver(self, net):
        """('port', name), ('cell', inst, master) or ('none'/'many', text)"""
        drivers = [("port", b.getName()) for b in net.getBTerms()
                   if b.getIoType() in ("INPUT", "INOUT")]
        drivers += [("cell", i.getInst(), i.getInst().getMaster().getName())
                    for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return ("none", net.getName())
        if len(drivers) > 1:
            return ("many", net.getName())
        return drivers[0]

    def net_name(self, net):
        return net.getName().replace("\\", "")

    def inst_name(self, inst):
        return inst.getName().replace("\\", "")


# ----------------------------------------------------------------------
# Flat Verilog netlist, parsed in Python
# ----------------------------------------------------------------------

# Any other character becomes a token of its own, so that it spoils the
# expression it stands in instead of vanishing from it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
NAME = re.compile(r"\\\S+$|[A-Za-z_][\w$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)

        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                statements.append(["endmodule"])
            else:
                current.append(token)
        if any(t.strip() for t in current):
            raise CannotRun(f"{path} ends inside a statement")

        self.level = None
        self.inputs = set()
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}
        for statement in statements:
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                if self.level is not None:
                    raise CannotRun(f"{path} holds more than one module")
                self.level = statement[1].lstrip("\\")
            elif keyword == "endmodule":
                continue
            elif keyword in DECLARATIONS:
                if keyword in ("input", "inout"):
                    self.inputs.update(self.declared_names(statement[1:]))
            elif keyword == "assign":
                self.assign(statement, path)
            else:
                self.instance(statement, path)
        if self.level is None:
            raise CannotRun(f"{path} holds no module")

    @staticmethod
    def declared_names(tokens):
        names = []
        depth = 0
        for token in tokens:
            if token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif depth == 0 and token != ",":
                names.append(token.lstrip("\\"))
        return names

    @staticmethod
    def bit(tokens):
        """One net from an expression: name, escaped name or name[N], a
        constant as 'const' or None for anything wider"""
        if not tokens:
            return None
        if len(tokens) == 1 and "'" in tokens[0]:
            return "const " + tokens[0]
        if len(tokens) == 1 and NAME.match(tokens[0]):
            return tokens[0].lstrip("\\")
        if len(tokens) == 4 and NAME.match(tokens[0]) and tokens[1] == "[" \
                and tokens[2].isdigit() and tokens[3] == "]":
            return f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"
        return None

    def assign(self, statement, path):
        if "=" not in statement:
            raise CannotRun(f"{path}: unparsed assign {' '.join(statement[:8])}")
        split = statement.index("=")
        left = self.bit(statement[1:split])
        right = self.bit(statement[split + 1:])
        if left is None or right is None:
            raise CannotRun(f"{path}: unparsed assign {' '.join(statement[:8])}")
        self.aliases[left] = right

    def instance(self, statement, path):
        master = statement[0].lstrip("\\")
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                position += 1
                if depth == 0:
                    break
        name = statement[position].lstrip("\\")
        body = statement[position + 1:]
        if not body or body[0] != "(" or body[-1] != ")":
            raise CannotRun(f"{path}: unparsed statement {' '.join(statement[:8])}")
        pins = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise CannotRun(f"{path}: unparsed connection in {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            expression = body[index + 3:end]
            pins[pin] = self.bit(expression) if expression else None
            if expression and pins[pin] is None:
                pins[pin] = ("wide", tuple(expression))
            index = end + 1
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if isinstance(net, str):
                self.loads[net].append((name, pin))
            elif net is not None:
                for token in net[1]:
                    if NAME.match(token):
                        self.loads[token.lstrip("\\")].append((name, None))

    def instances(self):
        for name, (master, _) in self.cells.items():
            yield name, master, name

    def macro_pin(self, inst, pin):
        master, pins = self.cells[inst]
        return master not in self.outputs and pin in pins

    def pin_net(self, inst, pin):
        net = self.cells[inst][1].get(pin)
        if net is not None and not isinstance(net, str):
            raise CannotRun(f"{inst} pin {pin} has a bus expression")
        return net

    def driver(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        if net.startswith("const "):
            return ("const", net[6:])
        drivers = [("port", net)] if net in self.inputs else []
        macros = []
        for inst, pin in self.loads.get(net, []):
            master = self.cells[inst][0]
            if master not in self.outputs:
                macros.append(("macro", inst, master))
            elif pin in self.outputs[master]:
                drivers.append(("cell", inst, master))

        # A macro's pin directions are not in the kit Liberty. Its pins
        # count as loads on a net that has a port or cell driver, and as
        # possible drivers otherwise.
        if not drivers:
            drivers = macros
        if not drivers:
            return ("none", net)
        if len(drivers) > 1:
            return ("many", net)
        return drivers[0]

    def net_name(self, net):
        return net

    def inst_name(self, inst):
        return inst


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def trace_test_enable(design, inst, pin, scan_enable):
    """Walk back from a test enable pin through buffers to the scan enable
    port. Returns the reason when it does not get there, and the buffers
    passed."""
    net = design.pin_net(inst, pin)
    if net is None:
        return f"{pin} is unconnected", 0
    buffers = 0
    for _ in range(TRACE_DEPTH):
        if isinstance(net, str) and net.startswith("const "):
            return f"{pin} is tied to {net[6:]}", buffers
        driver = design.driver(net)
        kind = driver[0]
        if kind == "port":
            if driver[1] == scan_enable:
                return None, buffers
            return f"{pin} comes from port {driver[1]} after {buffers} buffers", buffers
        if kind == "const":
            return f"{pin} is tied to {driver[1]}", buffers
        if kind == "none":
            return f"{pin} net {driver[1]} has no driver", buffers
        if kind == "many":
            return f"{pin} net {driver[1]} has more than one driver", buffers
        source, master = driver[1], driver[2]
        if kind == "macro" or not is_buffer(master):
            return f"{pin} is driven by {master} {design.inst_name(source)}", buffers
        buffers += 1
        net = design.pin_net(source, "A")
        if net is None:
            return f"buffer {design.inst_name(source)} on {pin} has no input", buffers
    return f"{pin} passes more than {TRACE_DEPTH} buffers", buffers


def pin_driven(design, inst, pin):
    net = design.pin_net(inst, pin)
    if net is None:
        return f"{pin} is unconnected"
    driver = design.driver(net)
    if driver[0] == "none":
        return f"{pin} net {design.net_name(net)} has no driver"
    if driver[0] == "many":
        return f"{pin} net {driver[1]} has more than one driver"
    if pin == "CLK" and driver[0] == "const":
        return f"CLK is tied to {driver[1]}"
    return None


def check(path, gates, outputs, scan_enable):
    misses = []
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    if path.endswith(".odb"):
        design = Database(path)
    elif path.endswith(".v"):
        design = Netlist(path, outputs)
    else:
        raise CannotRun(f"{path} is neither .odb nor .v")

    # Clock-gate cells
    names = set()
    depths = []
    macros = 0
    for name, master, inst in design.instances():
        if master == GATE_MASTER:
            names.add(name)
            if name.rsplit(".", 1)[-1] != WRAPPER_CELL:
                misses.append(f"{name}: {master} is not an instance of the clock-gate wrapper")
            for pin in ("CLK", "GATE"):
                reason = pin_driven(design, inst, pin)
                if reason:
                    misses.append(f"{name}: {reason}")
            reason, buffers = trace_test_enable(design, inst, "SCE", scan_enable)
            depths.append(buffers)
            if reason:
                misses.append(f"{name}: {reason}")
        elif master in gates or "gcp" in master:
            misses.append(f"{name}: clock gate {master}, only {GATE_MASTER} is allowed")

        # The tiles' gates are checked to the tile's own scan_en pin, and
        # the top carries that pin on from its port
        elif design.macro_pin(inst, scan_enable):
            macros += 1
            reason, _ = trace_test_enable(design, inst, scan_enable, scan_enable)
            if reason:
                misses.append(f"{name}: {reason}")
    if not names:
        misses.append(f"no {GATE_MASTER} cell in {path}")
    return design.level, names, depths, macros, misses


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

try:
    gates, outputs = read_liberty(args.liberty)
except CannotRun as reason:
    print(f"check_clock_gates: CANNOT RUN, {reason}")
    sys.exit(2)

unable = False
all_misses = []
found = collections.OrderedDict()
for path in args.netlist:
    try:
        level, names, depths, macros, misses = check(path, gates, outputs, args.scan_enable)
    except CannotRun as reason:
        print(f"check_clock_gates: CANNOT RUN, {reason}")
        unable = True
        continue
    for text in misses:
        print(f"MISS {level} {os.path.basename(path)}: {text}")
    all_misses += misses
    found.setdefault(level, []).append((os.path.basename(path), names))
    through = f"SCE through {min(depths)} to {max(depths)} buffers" if depths else "no SCE"
    blocks = f", {macros} block {args.scan_enable} pins" if macros else ""
    print(f"{level:10s} {path}: {len(names)} gates, {through}{blocks}, {len(misses)} misses")

# The flow must keep exactly the gates that synthesis wrote
for level, entries in found.items():
    for (first, first_names), (second, second_names) in zip(entries, entries[1:]):
        for name in sorted(first_names - second_names):
            all_misses.append(name)
            print(f"MISS {level}: {name} is in {first} but not in {second}")
        for name in sorted(second_names - first_names):
            all_misses.append(name)
            print(f"MISS {level}: {name} is in {second} but not in {first}")

counts = "; ".join(f"{level} " + ", ".join(f"{len(names)} in {source}" for source, names in entries)
                   for level, entries in found.items()) or "no netlist read"
if unable:
    print(f"check_clock_gates: CANNOT RUN ({counts}; {len(all_misses)} misses)")
    sys.exit(2)
print(f"check_clock_gates: {'FAIL' if all_misses else 'PASS'} ({counts}; {len(all_misses)} misses)")
sys.exit(1 if all_misses else 0)
