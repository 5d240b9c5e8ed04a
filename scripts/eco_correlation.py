#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_correlation.py
# Flow's last ECO report against a sign-off run
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
AIM_PS = 50.0


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------
# Flow side
# ----------------------------------------------------------------------

def read_eco_result(log_path):
    text = log_path.read_text()
    starts = [match for match in re.finditer(r"^ECO result: round (\d+)$", text, re.M)]
    if not starts:
        raise ReadError(f"{log_path}: no 'ECO result' block")
    last = starts[-1]
    kept_round = int(last.group(1))
    lines = text[last.end():].splitlines()[1:]
    header = lines[0].split()
    if header[:5] != ["class", "mode", "corner", "worst", "misses"]:
        raise ReadError(f"{log_path}: unexpected header {lines[0]!r}")
    rows = {}
    for line in lines[1:]:
        if not line.startswith("  "):
            break
        words = line.split()
        if words[0] in ("setup", "hold", "slew", "capacitance"):
            kind, mode, corner, worst, misses = words[:5]
            rows[(kind, mode, corner)] = {
                "worst": None if worst == "-" else float(worst),
                "misses": int(misses),
                "at": " ".join(words[5:]),
            }
        elif words[0] == "port_skew":
            match = re.match(r"port_skew\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+) \(mean (\S+), (\S+)\)$",
                             line.strip())
            if not match:
                raise ReadError(f"{log_path}: unparsed port skew line {line!r}")
            mode, corner, worst, counted, at, mean, clock = match.groups()
            rows[("port_skew", mode, corner, clock)] = {
                "worst": float(worst), "counted": int(counted), "at": at, "mean": float(mean)}
        else:
            raise ReadError(f"{log_path}: unparsed line {line!r}")
    if not rows:
        raise ReadError(f"{log_path}: empty 'ECO result' block")
    return kept_round, rows


def read_flow_limits(reports, stem, kept_round, mode, corner, kind):
    path = reports / f"{stem}_round{kept_round}_{mode}_{corner}_{kind}.rpt"
    if not path.is_file():
        raise ReadError(f"missing flow report {path}")
    return violators(path)


# ----------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------

def violators(path):
    pins = set()
    for line in path.read_text().splitlines():
        if line.rstrip().endswith("(VIOLATED)"):
            pins.add(line.split()[0])
    return pins


def signoff_items(report):
    items = {}
    for check in ("slack", "clocks", "electrical"):
        if check not in report["checks"]:
            raise ReadError(f"sign-off report has no check '{check}'")
        for item in report["checks"][check]["items"]:
            items[item["name"]] = item["text"]
    return items


def signoff_limit(items, kind, mode, corner):
    name = f"{kind}/{mode}/{CORNERS[corner]}"
    if name not in items:
        raise ReadError(f"sign-off item {name} missing")
    match = re.match(r"(\d+) pins over; worst (\S+) (\S+) (ns|fF)", items[name])
    if not match:
        raise ReadError(f"sign-off item {name} unparsed: {items[name]!r}")
    count, pin, value, unit = match.groups()
    return int(count), pin, float(value)


def signoff_port_skew(items, mode, corner, clock):
    name = f"port_skew/{mode}/{CORNERS[corner]}/{clock}"
    if name not in items:
        raise ReadError(f"sign-off item {name} missing")
    match = re.match(r"(\S+) ns \(at most (\S+)\), (\S+) at \S+, mean (\S+); (\d+) of (\d+) port registers",
                     items[name])
    if not match:
        raise ReadError(f"sign-off item {name} unparsed: {items[name]!r}")
    worst, limit, pin, mean, over, counted = match.groups()
    return {"worst": float(worst), "limit": float(limit), "at": pin, "mean": float(mean),
            "over": int(over), "counted": int(counted)}


def signoff_path(items, kind, mode, corner):
    name = f"{kind}/{mode}/{CORNERS[corner]}"
    if name not in items:
        raise ReadError(f"sign-off item {name} missing")
    match = re.match(r"(\S+) ns \(at least \S+\), (\S+) to (\S+)", items[name])
    if not match:
        raise ReadError(f"sign-off item {name} unparsed: {items[name]!r}")
    return float(match.group(1)), match.group(3)


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def difference_ps(flow, signoff):
    if flow is None or signoff is None:
        return "-"
    value = (flow - signoff) * 1000.0
    mark = "" if abs(value) <= AIM_PS else " *"
    return f"{value:+.0f}{mark}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco-log", required=True, type=pathlib.Path)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        stem = args.eco_log.stem
        kept_round, rows = read_eco_result(args.eco_log)
        report_path = args.signoff / "report.json"
        if not report_path.is_file():
            raise ReadError(f"missing {report_path}")
        report = json.loads(report_path.read_text())
        items = signoff_items(report)
        figures = report["figures"]

        print("Written by scripts/eco_correlation.py")
        print(f"Flow: {args.eco_log.name}, kept round {kept_round}. Sign-off: {args.signoff}")
        print(f"Differences are flow minus sign-off in ps; * marks one over {AIM_PS:.0f} ps.")
        print()
        print(f"{'class':<12} {'mode':<8} {'corner':<6} {'flow':>10} {'sign-off':>10} {'diff ps':>9}  pins")
        same = True
        order = {"setup": 0, "hold": 1, "slew": 2, "capacitance": 3}
        for (kind, mode, corner), row in sorted(((key, value) for key, value in rows.items() if len(key) == 3),
                                                key=lambda entry: (order[entry[0][0]], entry[0][1:])):
            if kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures:
                    raise ReadError(f"sign-off figure {key} missing")
                signoff = figures[key]
                worst_text, end = signoff_path(items, kind, mode, corner)
                flow_pins = {row["at"]} if row["misses"] else set()
                signoff_pins = {end} if signoff < 0 else set()
                agree = flow_pins == signoff_pins
                note = "same (no miss)" if agree and not flow_pins else ("same" if agree else
                       f"differ: flow {sorted(flow_pins)}, sign-off {sorted(signoff_pins)}")
                print(f"{kind:<12} {mode:<8} {corner:<6} {row['worst']:>10.4f} {signoff:>10.4f} "
                      f"{difference_ps(row['worst'], signoff):>9}  {note}")
            else:
                count, pin, value = signoff_limit(items, "slew" if kind == "slew" else "capacitance", mode, corner)
                flow_pins = read_flow_limits(args.reports, stem, kept_round, mode, corner, kind)
                signoff_file = args.signoff / "timing" / mode / CORNERS[corner] / f"max_{kind}.rpt"
                if not signoff_file.is_file():
                    raise ReadError(f"missing sign-off report {signoff_file}")
                signoff_pins = violators(signoff_file)
                agree = flow_pins == signoff_pins
                note = f"flow {len(flow_pins)} over, sign-off {count} over" + ("" if agree else
                       f", differ: only flow {sorted(flow_pins - signoff_pins)[:5]}, "
                       f"only sign-off {sorted(signoff_pins - flow_pins)[:5]}")
                print(f"{kind:<12} {mode:<8} {corner:<6} {'-':>10} {value:>10.4g} {'-':>9}  {note}")
            same = same and agree
        for key, row in sorted((key, value) for key, value in rows.items() if len(key) == 4):
            _, mode, corner, clock = key
            signoff = signoff_port_skew(items, mode, corner, clock)
            agree = row["at"] == signoff["at"] and row["counted"] == signoff["counted"]
            note = (f"{row['counted']} and {signoff['counted']} registers, worst at "
                    + (row["at"] if row["at"] == signoff["at"] else f"{row['at']} and {signoff['at']}")
                    + f", mean {row['mean']:.4f} and {signoff['mean']:.4f}")
            print(f"{'port_skew':<12} {mode:<8} {corner:<6} {row['worst']:>10.4f} {signoff['worst']:>10.4f} "
                  f"{difference_ps(row['worst'], signoff['worst']):>9}  {clock}: {note}")
            same = same and agree
        print()
        print("pin lists " + ("agree" if same else "differ"))
    except (ReadError, KeyError, ValueError, OSError) as error:
        print(f"eco_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
