#!/usr/bin/python3
# ----------------------------------------------------------------------
# check_reset_x.py
# Four-state reset check of the top-level RTL
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = "tests/reset_x/reset_x_tb.sv"

# Power-up pulse, and its offset against the clocks in ns
FIRST_PULSES = ["both", "axil"]
PHASES_NS    = [0.5, 4.3, 8.2, 12.6]

# Checked outputs, as named by the harness
CORE_OUTPUTS = ["fp_tready", "dr_tvalid", "dr_tlast", "irq", "scan_out[7:0]"]
AXIL_OUTPUTS = ["axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"]

# bist_dout is the BIST read-back register, which is not reset, so it is
# counted with the data outputs and not judged.
DATA_OUTPUTS = ["dr_tdata", "axil_rdata", "axil_bresp", "axil_rresp", "bist_dout"]

# Icarus 13 mis-elaborates a genvar compared without a cast inside a port
# connection, so the comparison is given the width of the other operand in
# the simulated copy only.
ICARUS_REWRITES = [
    ("tile_view_queue.sv",
     "broadcast_index == word)",
     "broadcast_index == 3'(word))"),
]


def fail(message):
    print(f"RESET X FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=PROJECT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    with open(log_path) as log:
        return result.returncode, log.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/hesdin_bp.json")
    parser.add_argument("--replace", action="append", default=[],
                        help="file read in place of the RTL file of the same name")
    parser.add_argument("--out", default="build/simcheck/reset_x")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    models = [
        os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]
    cells = [
        os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
    ]
    for path in models + cells + [os.path.join(PROJECT, HARNESS)]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # The workarounds below are for Icarus 13
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    if not version or not version[0].startswith("Icarus Verilog version 13."):
        fail(f"iverilog is not Icarus Verilog 13: {version[:1]}")
    print(version[0])

    # RTL files from the design description
    description_path = os.path.join(PROJECT, options.design)
    try:
        with open(description_path) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {options.design}: {error}")
    sources = []
    for pattern in description["files"]:
        matches = sorted(glob.glob(os.path.join(PROJECT, pattern)))
        if not matches:
            fail(f"{pattern} of {options.design} matches no file")
        sources += [path for path in matches if path not in sources]

    # Replacement files
    for replacement in options.replace:
        path = os.path.abspath(replacement)
        if not os.path.isfile(path):
            fail(f"missing replacement {replacement}")
        names = [source for source in sources if os.path.basename(source) == os.path.basename(path)]
        if len(names) != 1:
            fail(f"{os.path.basename(path)} names {len(names)} RTL files")
        sources[sources.index(names[0])] = path
        print(f"read {replacement} in place of {os.path.relpath(names[0], PROJECT)}")

    out = os.path.join(PROJECT, options.out)
    copies = os.path.join(out, "icarus_rtl")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(copies)

    # Simulator workarounds on copies
    for name, before, after in ICARUS_REWRITES:
        for index, source in enumerate(sources):
            if os.path.basename(source) != name:
                continue
            with open(source) as handle:
                text = handle.read()
            if before not in text:
                continue
            copy = os.path.join(copies, name)
            with open(copy, "w") as handle:
                handle.write(text.replace(before, after))
            sources[index] = copy
            print(f"Icarus copy of {name}: '{before}' read as '{after}'")

    # Compile
    image = os.path.join(out, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
               "-s", "reset_x_tb", "-o", image, HARNESS] + sources + models
    for path in cells:
        command += ["-l", path]
    code, text = run(command, os.path.join(out, "compile.log"), options.timeout)
    errors = [line for line in text.splitlines() if "error" in line.lower()]
    if code != 0 or errors or not os.path.isfile(image):
        print("\n".join(errors[:20]))
        fail(f"iverilog exit {code}, see {options.out}/compile.log")

    # One run per power-up pulse and phase
    total_samples = 0
    total_unknowns = 0
    rows = []
    for first in FIRST_PULSES:
        for phase in PHASES_NS:
            log_path = os.path.join(out, f"run_{first}_{phase:.1f}.log")
            code, text = run(["vvp", "-n", image, f"+first={first}", f"+phase_ns={phase}"],
                             log_path, options.timeout)
            end = re.findall(r"^XCHECK END samples (\d+) unknowns (\d+)$", text, re.M)
            pulses = re.findall(r"^XCHECK PULSE ", text, re.M)
            if code != 0 or len(end) != 1 or len(pulses) != 4 or re.search(r"VVP ERROR|XCHECK ERROR", text):
                fail(f"run {first} at {phase} ns did not finish cleanly (exit {code}), see {log_path}")
            samples, unknowns = (int(value) for value in end[0])
            if samples == 0:
                fail(f"run {first} at {phase} ns sampled nothing")
            unknown_lines = [line for line in text.splitlines() if line.startswith("XCHECK UNKNOWN")]
            signal_lines = [line for line in text.splitlines() if line.startswith("XCHECK SIGNAL")]
            for line in unknown_lines[:3] + signal_lines:
                print(f"  {first} {phase:4.1f} ns  {line[7:]}")
            data = re.search(r"^XCHECK DATA (.*)$", text, re.M)
            if data is None:
                fail(f"run {first} at {phase} ns printed no data line, see {log_path}")
            counts = dict(zip(*[iter(data.group(1).split())] * 2))
            if sorted(counts) != sorted(DATA_OUTPUTS):
                fail(f"unparsed data line in {log_path}: {data.group(0)}")
            rows.append((first, phase, samples, unknowns, [int(counts[name]) for name in DATA_OUTPUTS]))
            total_samples += samples
            total_unknowns += unknowns

    # Report
    print(f"checked outputs (core, from the fifth clk edge): {', '.join(CORE_OUTPUTS)}")
    print(f"checked outputs (AXI4-Lite, from the second axil_clk edge): {', '.join(AXIL_OUTPUTS)}")
    print(f"counted, not judged: {', '.join(DATA_OUTPUTS)}")
    print(f"{'first pulse':<12} {'phase ns':>8} {'cycles':>7} {'unknown':>8}   "
          + " ".join(f"{name:>11}" for name in DATA_OUTPUTS))
    for first, phase, samples, unknowns, data in rows:
        print(f"{first:<12} {phase:>8.1f} {samples:>7} {unknowns:>8}   "
              + " ".join(f"{count:>11}" for count in data))
    if total_unknowns:
        fail(f"{total_unknowns} unknown control output samples in {total_samples} cycles")
    print(f"RESET X PASS: {len(rows)} runs, {total_samples} cycles, no unknown control output")


if __name__ == "__main__":
    main()
