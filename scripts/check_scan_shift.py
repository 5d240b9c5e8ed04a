#!/usr/bin/python3
# ----------------------------------------------------------------------
# check_scan_shift.py
# Shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = "tests/scan_shift/scan_shift_tb.sv"

LEVELS = {
    "bp_tile":   {"chains": [0, 1, 2, 3], "own": [0, 1, 2, 3], "through": [], "tiles": 0},
    "hesdin_bp": {"chains": [0, 1, 2, 3, 4, 5, 6, 7], "own": [4, 5, 6, 7], "through": [0, 1, 2, 3],
                  "tiles": 4},
}

# Flop and latch outputs are delayed in simulation, so that no flop
# depends on the order in which zero-delay clock edges through gates and
# tree buffers are evaluated.
Q_DELAY_NS = 1.0

FAIL_PREFIX = "SCAN SHIFT FAIL"


def fail(message):
    print(f"{FAIL_PREFIX}: {message}")
    sys.exit(1)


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


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def netlist_from(path, out, name, timeout):
    """A Verilog netlist, written by OpenROAD when given a database"""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    if not path.endswith(".odb"):
        return path
    if shutil.which("openroad") is None:
        fail("openroad not found")
    netlist = os.path.join(out, f"{name}.v")
    script = os.path.join(out, f"write_{name}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {netlist}\n")
    code, text = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                     os.path.join(out, f"write_{name}.log"), timeout)
    if code != 0 or not os.path.isfile(netlist) or "[ERROR" in text:
        fail(f"openroad could not write {netlist} from {path}")
    return netlist


def read_chains(path):
    """Flop names per chain number, in chain order"""
    if not os.path.isfile(path):
        fail(f"missing chain file {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\d+) (\S+) (\S+)$", line.rstrip("\n"))
            if match is None:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            chains.setdefault(int(match.group(1)), []).append(match.group(2).replace("\\", ""))
    return chains


def read_instances(path):
    """Cell type of every instance in a flat netlist"""
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        fail(f"no instances found in {path}")
    return instances


def read_cell_models(path):
    """Ports of each kit cell, and whether it holds state outside a clock gate"""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, ports, body = match.group(1), match.group(2), match.group(3)
        ports = [port.strip() for port in ports.split(",") if port.strip()]
        outputs = []
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs += [port.strip() for port in declaration.split(",")]
        stateful = re.search(r"\bihp_(dff|latch)", body) is not None and "GCLK" not in outputs
        cells[name] = {"ports": ports, "outputs": outputs, "stateful": stateful, "delayed": "delayed_" in body}
    if not cells:
        fail(f"no cell models in {path}")
    return cells


# ----------------------------------------------------------------------
# Simulation files
# ----------------------------------------------------------------------

def write_wrappers(cells, types, path):
    """One wrapper per stateful cell type, with its outputs delayed"""
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(types):
            cell = cells[name]
            inputs = [port for port in cell["ports"] if port not in cell["outputs"]]
            handle.write(f"module {name}_qdelay ({', '.join(cell['ports'])});\n")
            handle.write(f"    output {', '.join(cell['outputs'])};\n")
            handle.write(f"    input {', '.join(inputs)};\n")
            for port in cell["outputs"]:
                handle.write(f"    wire {port}_cell;\n")
            connections = ", ".join(f".{port}({port}_cell)" if port in cell["outputs"] else f".{port}({port})"
                                    for port in cell["ports"])
            handle.write(f"    {name} inner ({connections});\n")
            for port in cell["outputs"]:
                handle.write(f"    assign #{Q_DELAY_NS} {port} = {port}_cell;\n")
            handle.write("endmodule\n\n")


def write_simulation_netlist(source, target, types, suffix="_qdelay"):
    """Copy with delayed stateful cells. OpenROAD names some buffers and
    tie cells after their nets, which Icarus refuses, so those instances
    are renamed in the copy."""
    declared = set()
    declaration = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
    with open(source) as reader:
        for line in reader:
            match = declaration.match(line)
            if match:
                declared.add(match.group(1).lstrip("\\"))
    instance = re.compile(r"^(\s*)(" + "|".join(sorted(types)) + r")(\s)") if types else None
    named = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
    delayed = 0
    renamed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if instance:
                line, count = instance.subn(r"\1\2" + suffix + r"\3", line, count=1)
                delayed += count
            match = named.match(line)
            if match and not match.group(1).strip() in ("module", "assign") \
                    and match.group(2).lstrip("\\") in declared:
                line = match.group(1) + match.group(2) + "_instance" + match.group(3) + line[match.end():]
                renamed += 1
            writer.write(line)
    return delayed, renamed


def compare(pattern, samples, length):
    """Mismatches and unknowns of scan_out against scan_in delayed by length"""
    mismatches = 0
    unknowns = 0
    first = None
    for cycle in range(length, len(samples)):
        value = samples[cycle]
        if value not in "01":
            unknowns += 1
        elif value != pattern[cycle - length]:
            mismatches += 1
        else:
            continue
        if first is None:
            first = cycle
    return mismatches, unknowns, first


def measured_length(pattern, samples, margin):
    for delay in range(0, len(samples) - margin + 1):
        if samples[delay:] == pattern[:len(samples) - delay]:
            return delay
    return None


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--tile-netlist", help="netlist or database of bp_tile, for the top")
    parser.add_argument("--tile-chains", help="scan_chains.txt of bp_tile, for the top")
    parser.add_argument("--out", help="work folder, default build/simcheck/scan_LEVEL")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    level = LEVELS[options.level]
    top = options.level == "hesdin_bp"
    if top and not (options.tile_netlist and options.tile_chains):
        fail("the top needs --tile-netlist and --tile-chains")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    if not version or not version[0].startswith("Icarus Verilog version 13."):
        fail(f"iverilog is not Icarus Verilog 13: {version[:1]}")

    out = os.path.join(PROJECT, options.out or f"build/simcheck/scan_{options.level}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cell_file = os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
    primitive_file = os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v")
    sram_files = [os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
                  os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    for path in [cell_file, primitive_file, os.path.join(PROJECT, HARNESS)] + (sram_files if top else []):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    cells = read_cell_models(cell_file)

    # Netlists and their chain descriptions
    netlists = [(options.level, netlist_from(options.netlist, out, options.level, options.timeout),
                 read_chains(options.chains), options.netlist)]
    if top:
        netlists.append(("bp_tile", netlist_from(options.tile_netlist, out, "bp_tile", options.timeout),
                         read_chains(options.tile_chains), options.tile_netlist))
    for name, netlist, _, source in netlists:
        print(f"{name}: netlist {os.path.relpath(netlist, PROJECT)} from {source}")

    # Described chain lengths, held to the scan flops of each netlist
    level_chains = netlists[0][2]
    if sorted(level_chains) != level["own"]:
        fail(f"{options.chains} describes chains {sorted(level_chains)}, expected {level['own']}")
    expected = {chain: len(level_chains[chain]) for chain in level["own"]}
    instances = {}
    for name, netlist, chains, _ in netlists:
        instances[name] = read_instances(netlist)
        scan_flops = {instance for instance, kind in instances[name].items()
                      if kind in cells and "SCD" in cells[kind]["ports"]}
        listed = [flop for flops in chains.values() for flop in flops]
        if len(set(listed)) != len(listed):
            fail(f"{name}: a flop is listed twice in the chain description")
        missing = [flop for flop in listed if flop not in scan_flops]
        unlisted = scan_flops - set(listed)
        if missing or unlisted:
            fail(f"{name}: {len(missing)} listed flops are not scan flops of the netlist "
                 f"({missing[:3]}), {len(unlisted)} scan flops are on no chain ({sorted(unlisted)[:3]})")
        print(f"{name}: {len(scan_flops)} scan flops, all on the described chains")
    if top:
        tile_count = sum(1 for kind in instances[options.level].values() if kind == "bp_tile")
        if tile_count != level["tiles"]:
            fail(f"the top netlist holds {tile_count} bp_tile instances, expected {level['tiles']}")
        tile_chains = netlists[1][2]
        if sorted(tile_chains) != level["through"]:
            fail(f"{options.tile_chains} describes chains {sorted(tile_chains)}, expected {level['through']}")
        for chain in level["through"]:
            expected[chain] = tile_count * len(tile_chains[chain])
            # Tail flop behind the last tile, added by the top's stitching
            if f"scan_tail_{chain}" in instances[options.level]:
                expected[chain] += 1

    # Simulation copies with delayed flop outputs
    used = set()
    for name in instances:
        used |= {kind for kind in instances[name].values() if kind in cells and cells[kind]["stateful"]}
    wrappers = os.path.join(out, "delayed_cells.v")
    write_wrappers(cells, used, wrappers)
    sources = []
    for name, netlist, _, _ in netlists:
        copy = os.path.join(out, f"sim_{name}.v")
        delayed, renamed = write_simulation_netlist(netlist, copy, used)
        print(f"{name}: {delayed} flops and latches with {Q_DELAY_NS} ns on their outputs, "
              f"{renamed} instances renamed apart from nets of the same name")
        sources.append(copy)

    # Pattern
    chains = level["chains"]
    longest = max(expected.values())
    cycles = 2 * longest + options.margin
    generator = random.Random(options.seed)
    pattern = {chain: "".join(generator.choice("01") for _ in range(cycles)) for chain in chains}
    pattern_file = os.path.join(out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(pattern[chain][cycle] for chain in reversed(chains)) + "\n")

    # Compile and run
    command_file = os.path.join(out, "icarus.cmd")
    with open(command_file, "w") as handle:
        handle.write("+timescale+1ns/1ps\n")
    image = os.path.join(out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-c", command_file, "-s", "scan_shift_tb", "-o", image]
    if top:
        command.append("-DTOP_LEVEL")
    command += [HARNESS, wrappers] + sources + (sram_files if top else [])
    command += ["-l", cell_file, "-l", primitive_file]
    code, text = run(command, os.path.join(out, "compile.log"), options.timeout)
    errors = [line for line in text.splitlines() if "error" in line.lower()]
    if code != 0 or errors or not os.path.isfile(image):
        print("\n".join(errors[:20]))
        fail(f"iverilog exit {code}, see {os.path.relpath(out, PROJECT)}/compile.log")

    sample_file = os.path.join(out, "samples.txt")
    code, text = run(["vvp", "-n", image, f"+pattern={pattern_file}", f"+samples={sample_file}",
                      f"+cycles={cycles}"], os.path.join(out, "shift.log"), options.timeout)
    if code != 0 or f"SCAN END {cycles} cycles" not in text or "SCAN ERROR" in text:
        fail(f"shift run did not finish (exit {code}), see {os.path.relpath(out, PROJECT)}/shift.log")
    lines = open(sample_file).read().split()
    if len(lines) != cycles or any(len(line) != len(chains) or set(line) - set("01xzXZ") for line in lines):
        fail(f"unparsed samples in {sample_file}")
    samples = {chain: "".join(line[len(chains) - 1 - index] for line in lines).lower()
               for index, chain in enumerate(chains)}

    # Compare
    print(f"{cycles} shift cycles at 40 ns, seed {options.seed}")
    print(f"{'chain':>5} {'described':>10} {'measured':>9} {'compared':>9} {'mismatch':>9} {'unknown':>8}")
    problems = []
    for chain in chains:
        length = expected[chain]
        mismatches, unknowns, first = compare(pattern[chain], samples[chain], length)
        measured = measured_length(pattern[chain], samples[chain], options.margin)
        shown = "none" if measured is None else str(measured)
        print(f"{chain:>5} {length:>10} {shown:>9} {cycles - length:>9} {mismatches:>9} {unknowns:>8}")
        if mismatches or unknowns:
            problems.append(f"chain {chain}: {mismatches} mismatches and {unknowns} unknowns from cycle {first}")
        if measured != length:
            problems.append(f"chain {chain}: measured length {shown}, described {length}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} chain problems")
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {options.level}, "
          + ", ".join(f"{chain}:{expected[chain]}" for chain in chains))


if __name__ == "__main__":
    main()
