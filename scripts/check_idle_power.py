#!/usr/bin/python3
# ----------------------------------------------------------------------
# check_idle_power.py
# Idle to full-load standard-cell power of the netlists
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan_shift  # noqa: E402
from check_scan_shift import netlist_from, read_cell_models, read_instances, write_simulation_netlist  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WRAPPER = "tests/power/power_top.sv"
SCOPE   = "power_top/bench/dut"
TILES   = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]

IDLE_LIMIT = 0.15

CLOCKS = {"clk": 7.5, "axil_clk": 15.0}
CORNERS = {
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C.lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
}

# Power groups of report_power counted as standard cells
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]

FIGURES = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


check_scan_shift.FAIL_PREFIX = "IDLE POWER FAIL"


def run(command, log_path, timeout, cwd=PROJECT):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=cwd, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    with open(log_path) as log:
        return result.returncode, log.read()


def relative(path):
    return os.path.relpath(path, PROJECT)


# ----------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------

def write_verilator_cells(cell_file, types, path):
    """Verilator ignores specify blocks, so the kit's flops and latches,
    which read their inputs through the delayed nets of $setuphold, never
    clock. These variants read the ports instead, and a flop or latch
    output moves nonblocking, so that flops behind clock gates and tree
    buffers take the old value at a shared edge."""
    text = open(cell_file).read()
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for name in sorted(types):
            match = re.search(r"^module\s+" + name + r"\s*\(.*?^endmodule", text, re.M | re.S)
            if match is None:
                fail(f"no model of {name} in {cell_file}")
            body = re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S)
            body = body.replace(f"module {name}", f"module {name}_vsim", 1)
            body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
            if "GCLK" not in body:
                state = re.search(r"^\s*ihp_(?:dff|latch)\w*\s*\((\w+),", body, re.M)
                if state is None:
                    fail(f"no state primitive found in the model of {name}")
                net = state.group(1)
                body = body.replace(state.group(0), state.group(0).replace(f"({net},", f"({net}_udp,"), 1)
                body = body.replace("endmodule",
                                    f"\twire {net}_udp;\n\treg {net}_nba;\n"
                                    f"\talways @({net}_udp) {net}_nba <= {net}_udp;\n"
                                    f"\tassign {net} = {net}_nba;\n\nendmodule")
            handle.write(body + "\n\n")


# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

def read_cell_pins(path, cells):
    """Pin-to-net connections of the kit cells in each module of a netlist"""
    modules = {}
    module = None
    statement = ""
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    with open(path) as handle:
        for line in handle:
            if statement:
                statement += line
            else:
                opening = re.match(r"^\s*module\s+(\w+)", line)
                if opening:
                    module = modules.setdefault(opening.group(1), [])
                    continue
                match = header.match(line)
                if module is None or not match or match.group(1) not in cells:
                    continue
                statement = line
            if not statement.rstrip().endswith(");"):
                continue
            match = header.match(statement)
            pins = {pin: net.lstrip("\\") for pin, net in connection.findall(statement[match.end():])}
            module.append((match.group(2).lstrip("\\"), pins))
            statement = ""
    return modules


def read_net_activity(path):
    """Net records of a Verilator SAIF per instance path, with the header"""
    scopes = {}
    stack = []
    header = {}
    record = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\).*)\)$")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith(("(TIMESCALE", "(DURATION")):
                key, value = text.strip("()").split(None, 1)
                header[key] = value.strip()
            elif record.match(text):
                name, values = record.match(text).groups()
                scope = "/".join(name for name in stack if name)
                scopes.setdefault(scope, {})[name.replace("\\", "")] = values
    return header, scopes


def write_pin_saif(raw, target, start_ns, end_ns, hierarchy):
    """A backward SAIF with one record per kit cell pin. OpenSTA annotates
    pins only, while Verilator writes the nets of each netlist module.
    Verilator also counts toggles and high time from the dump's start but
    gives the whole run as DURATION, so the window's own length is written
    in, with T0 as the remainder of it."""
    header, scopes = read_net_activity(raw)
    scale = re.match(r"(\d+)\s*(fs|ps|ns)$", header.get("TIMESCALE", ""))
    if scale is None or "DURATION" not in header:
        fail(f"{raw} has no TIMESCALE or DURATION")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    duration = int(round((end_ns - start_ns) / unit_ns))

    def windowed(values):
        numbers = dict(re.findall(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)", values))
        high, floating, unknown = int(numbers["T1"]), int(numbers["TZ"]), int(numbers["TX"])
        low = duration - high - floating - unknown
        if low < 0:
            fail(f"a net of {raw} is high for longer than the window")
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB 0) (TC {numbers['TC']})"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE']})", f"(DURATION {duration})"]
    for name in SCOPE.split("/"):
        lines.append(f"(INSTANCE {name}")
    written = 0
    missing = 0
    for path, pins_by_instance in hierarchy:
        scope = "/".join([SCOPE] + ([path] if path else []))
        nets = scopes.get(scope)
        if not nets:
            fail(f"{raw} holds no nets under {scope}")
        if path:
            lines.append(f"(INSTANCE {path}")
        lines.append("(NET")
        for name, values in sorted(nets.items()):
            if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
                lines.append("(" + name.replace("[", "\\[").replace("]", "\\]") + " " + windowed(values) + ")")
        lines.append(")")
        for instance, pins in pins_by_instance:
            records = []
            for pin, net in pins.items():
                if not net or "'" in net:
                    continue
                if net in nets:
                    records.append(f"({pin} {windowed(nets[net])})")
                else:
                    missing += 1
            if records:
                lines += [f"(INSTANCE {instance}", "(NET"] + records + [")", ")"]
                written += len(records)
        if path:
            lines.append(")")
    lines += [")"] * (len(SCOPE.split("/")) + 1)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return written, missing


def power_script(path, options, libraries, netlists, saif, report):
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}" for netlist in netlists]
    lines.append("link_design hesdin_bp")
    for clock, period in CLOCKS.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
    if options.spef:
        lines.append(f"read_spef {os.path.abspath(options.spef)}")
    if options.tile_spef:
        for tile in TILES:
            lines.append(f"read_spef -path {tile} {os.path.abspath(options.tile_spef)}")
    lines.append(f"read_saif -scope {SCOPE} {saif}")
    lines.append("report_activity_annotation")
    lines.append(f"report_power -format json -digits 6 > {report}")
    lines.append("puts \"POWER REPORT WRITTEN\"")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_power(report):
    try:
        with open(report) as handle:
            groups = json.load(handle)
        cells = sum(float(groups[group]["total"]) for group in CELL_GROUPS)
        macros = float(groups["Macro"]["total"])
        total = float(groups["Total"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {report}: {error}")
    return cells, macros, total, {group: float(groups[group]["total"]) for group in CELL_GROUPS}


def annotation(text):
    """Annotated and unannotated pin counts of report_activity_annotation"""
    annotated = sum(int(count) for count in re.findall(r"^\s*saif\s+(\d+)", text, re.M))
    missing = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if annotated == 0 or missing is None:
        fail("report_activity_annotation shows no SAIF annotation")
    return annotated, int(missing.group(1))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="hesdin_bp netlist (.v) or database (.odb)")
    parser.add_argument("--tile-netlist", required=True, help="bp_tile netlist (.v) or database (.odb)")
    parser.add_argument("--spef", help="hesdin_bp parasitics")
    parser.add_argument("--tile-spef", help="bp_tile parasitics, read for every tile instance")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ")
    parser.add_argument("--design", default="designs/hesdin_bp.json")
    parser.add_argument("--out", default="build/simcheck/power")
    parser.add_argument("--timeout", type=int, default=10800)
    options = parser.parse_args()

    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    out = os.path.join(PROJECT, options.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
              os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v")]
    cell_library, sram_library = CORNERS[options.corner]
    libraries = [os.path.join(kit, "sg13g2_stdcell/lib", cell_library),
                 os.path.join(kit, "sg13g2_sram/lib", sram_library)]
    for path in models + libraries + [os.path.join(PROJECT, WRAPPER)] + \
            [path for path in (options.spef, options.tile_spef) if path]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Bench files from the design description
    try:
        with open(os.path.join(PROJECT, options.design)) as handle:
            bench = json.load(handle)["bench"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the bench of {options.design}: {error}")
    bench_files = []
    for pattern in bench["files"]:
        matches = sorted(glob.glob(os.path.join(PROJECT, pattern)))
        if not matches:
            fail(f"{pattern} of {options.design} matches no file")
        bench_files += matches

    # Netlists
    top = netlist_from(options.netlist, out, "hesdin_bp", options.timeout)
    tile = netlist_from(options.tile_netlist, out, "bp_tile", options.timeout)
    netlists = [tile, top]
    cells = read_cell_models(models[2])
    timed = set()
    for netlist in netlists:
        timed |= {kind for kind in read_instances(netlist).values() if kind in cells and cells[kind]["delayed"]}
    cell_variants = os.path.join(out, "verilator_cells.v")
    write_verilator_cells(models[2], timed, cell_variants)
    copies = []
    for netlist, name in zip(netlists, ["bp_tile", "hesdin_bp"]):
        copy = os.path.join(out, f"sim_{name}.v")
        replaced, renamed = write_simulation_netlist(netlist, copy, timed, "_vsim")
        print(f"{name}: netlist {relative(netlist)} from "
              f"{options.netlist if netlist == top else options.tile_netlist}, {replaced} flops, latches and "
              f"clock gates on Verilator variants, {renamed} instances renamed apart from nets")
        copies.append(copy)
    pins = {**read_cell_pins(tile, cells), **read_cell_pins(top, cells)}
    if "hesdin_bp" not in pins or "bp_tile" not in pins:
        fail("the netlists do not hold the modules hesdin_bp and bp_tile")
    hierarchy = [("", pins["hesdin_bp"])] + [(tile_name, pins["bp_tile"]) for tile_name in TILES]
    print(f"cell instances: {len(pins['hesdin_bp'])} in hesdin_bp, {len(pins['bp_tile'])} in each bp_tile")
    print(f"hesdin_bp parasitics: {options.spef or 'none, wire capacitance not counted'}")
    print(f"bp_tile parasitics: {options.tile_spef or 'none, wire capacitance not counted'}")

    # Build, with activity traced on the nets of the netlist modules and
    # not inside the cells
    trace_config = os.path.join(out, "trace.vlt")
    with open(trace_config, "w") as handle:
        handle.write("`verilator_config\n")
        for path in models + [cell_variants]:
            handle.write(f'tracing_off -file "{path}"\n')
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", "2",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--top-module", "power_top", "-Mdir", objects, trace_config,
               os.path.join(PROJECT, WRAPPER)] + bench_files + copies + [cell_variants] + models
    code, text = run(command, os.path.join(out, "build.log"), options.timeout)
    binary = os.path.join(objects, "Vpower_top")
    if code != 0 or not os.path.isfile(binary):
        fail(f"verilator exit {code}, see {relative(out)}/build.log")

    # Workload run for the windows, then one run per window
    code, text = run([binary, "+test=workload"], os.path.join(out, "workload.log"), options.timeout)
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    if code != 0 or "BENCH PASS" not in text:
        fail(f"the workload run did not pass on the netlists, see {relative(out)}/workload.log")
    if any(name not in figures for name in FIGURES):
        fail(f"the workload run printed no {', '.join(name for name in FIGURES if name not in figures)}")
    windows = {"load": (float(figures["load_start_ns"]), float(figures["load_end_ns"])),
               "idle": (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))}

    results = {}
    for window, (start, end) in windows.items():
        raw = os.path.join(out, f"{window}_raw.saif")
        code, text = run([binary, "+test=workload", f"+saif={raw}", f"+start_ns={start}", f"+end_ns={end}"],
                         os.path.join(out, f"{window}.log"), options.timeout)
        if code != 0 or "POWER WINDOW closed" not in text or "BENCH ERROR" in text or not os.path.isfile(raw):
            fail(f"the {window} window run did not finish cleanly, see {relative(out)}/{window}.log")
        saif = os.path.join(out, f"{window}.saif")
        written, missing = write_pin_saif(raw, saif, start, end, hierarchy)
        if missing:
            fail(f"{missing} cell pins of the {window} window are on nets without activity in {raw}")

        script = os.path.join(out, f"power_{window}.tcl")
        report = os.path.join(out, f"power_{window}.json")
        power_script(script, options, libraries, netlists, saif, report)
        code, text = run(["sta", "-no_splash", "-exit", "-threads", "2", script],
                         os.path.join(out, f"power_{window}.log"), options.timeout)
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        if code != 0 or errors or "POWER REPORT WRITTEN" not in text:
            print("\n".join(errors[:10]))
            fail(f"sta could not report the {window} window, see {relative(out)}/power_{window}.log")
        annotated, unannotated = annotation(text)
        if annotated < written:
            fail(f"sta annotated {annotated} pins of the {window} window, the SAIF holds {written}")
        results[window] = read_power(report) + (annotated, unannotated, end - start)

    # Report
    print(f"corner {options.corner}, workload windows from the bench: "
          + ", ".join(f"{name} {figures[name]}" for name in FIGURES))
    print(f"{'window':<6} {'length ns':>10} {'cells mW':>9} {'macros mW':>10} {'total mW':>9} "
          f"{'seq mW':>8} {'comb mW':>8} {'clock mW':>9} {'SAIF pins':>10} {'unannotated':>12}")
    for window, (standard, macros, total, groups, annotated, unannotated, length) in results.items():
        print(f"{window:<6} {length:>10.1f} {standard * 1e3:>9.3f} {macros * 1e3:>10.3f} {total * 1e3:>9.3f} "
              f"{groups['Sequential'] * 1e3:>8.3f} {groups['Combinational'] * 1e3:>8.3f} "
              f"{groups['Clock'] * 1e3:>9.3f} {annotated:>10} {unannotated:>12}")
    load = results["load"][0]
    idle = results["idle"][0]
    if load <= 0.0:
        fail("full-load standard-cell power is zero")
    ratio = idle / load
    print(f"idle to full-load standard-cell power: {ratio * 100:.2f}% (limit {IDLE_LIMIT * 100:.0f}%)")
    if ratio > IDLE_LIMIT:
        fail(f"idle standard-cell power is {ratio * 100:.2f}% of full load")
    print(f"IDLE POWER PASS: {ratio * 100:.2f}%")


if __name__ == "__main__":
    main()
