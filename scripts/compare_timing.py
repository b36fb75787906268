#!/usr/bin/env python3
"""Set the ECO stage's worst paths of each mode and corner beside sign-off's."""
import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "bist", "shift", "capture"]


def fail(message):
    print(f"cannot compare: {message}")
    sys.exit(1)


def eco_paths(path):
    # macro_input_hold is the flow's own worst hold slack at the SRAM inputs,
    # held to a margin of its own; sign-off reports no such figure
    paths = {"setup": [], "hold": [], "scan_en_setup": [], "scan_en_hold": [], "macro_input_hold": []}
    for line in path.read_text().splitlines()[1:]:
        match = re.fullmatch(r"((?:scan_en_)?(?:setup|hold)|macro_input_hold) (-?[0-9.]+) (\S+)", line)
        if match is None:
            fail(f"{path}: unread line {line!r}")
        paths[match.group(1)].append((float(match.group(2)), match.group(3)))
    if not paths["setup"] or not paths["hold"]:
        fail(f"{path} lacks setup or hold paths")
    return paths


def signoff_paths(path):
    paths = []
    endpoint = None
    for line in path.read_text().splitlines():
        if line.startswith("Endpoint: "):
            endpoint = line.split()[1]
        match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if endpoint is None:
                fail(f"{path}: a slack without its endpoint")
            paths.append((float(match.group(1)), endpoint))
            endpoint = None
    if not paths:
        fail(f"{path} holds no path")
    return paths


def instance(name):
    # a register pin against sign-off's instance name; ports stay as they are
    return name.rsplit("/", 1)[0] if re.search(r"\$_\w+/\w+$|/[A-Z_]+$", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow folder with eco_timing_MODE_CORNER.txt")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with timing/MODE/CORNER/setup.rpt and hold.rpt")
    args = parser.parse_args()
    flow = pathlib.Path(args.flow)
    run = pathlib.Path(args.signoff)

    print(f"{'mode':8} {'corner':6} {'check':6} {'eco_ns':>8} {'signoff_ns':>10} {'diff_ns':>8}  worst endpoint (sign-off's if they differ)")
    largest = 0.0
    for mode in MODES:
        for corner, full_name in CORNERS.items():
            eco_file = flow / f"eco_timing_{mode}_{corner}.txt"
            if not eco_file.exists():
                fail(f"{eco_file} is missing")
            eco = eco_paths(eco_file)
            for check in ("setup", "hold"):
                report = run / "timing" / mode / full_name / f"{check}.rpt"
                if not report.exists():
                    fail(f"{report} is missing")
                signoff = min(signoff_paths(report))
                ours = min(eco[check])
                difference = ours[0] - signoff[0]
                largest = max(largest, abs(difference))
                same = instance(ours[1]) == signoff[1]
                where = ours[1] if same else f"{ours[1]} ({signoff[1]})"
                print(f"{mode:8} {corner:6} {check:6} {ours[0]:8.4f} {signoff[0]:10.4f} {difference:+8.4f}  {where}")
            for check in ("setup", "hold"):
                for slack, endpoint in eco[f"scan_en_{check}"]:
                    print(f"{mode:8} {corner:6} {check:6} {slack:8.4f} {'':10} {'':8}  from scan_en to {endpoint}")
            for slack, pin in eco["macro_input_hold"]:
                print(f"{mode:8} {corner:6} {'hold':6} {slack:8.4f} {'':10} {'':8}  worst SRAM input {pin} (the flow's alone)")
    print(f"largest difference {largest:.4f} ns")


if __name__ == "__main__":
    main()
