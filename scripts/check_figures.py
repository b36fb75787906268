#!/usr/bin/env python3
"""Hold the sign-off figures to the throughput, latency and utilization targets."""
import argparse
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FIGURES FAIL: {message}")
    sys.exit(1)


def setting(text, name):
    match = re.search(rf"^set {name} ([0-9.]+)\s*$", text, re.MULTILINE)
    if match is None:
        fail(f"flow/settings.tcl sets no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of sign-off runs, the first that has a figure gives it")
    parser.add_argument("--limits", default=str(ROOT / "signoff/maesteg.limits.toml"))
    parser.add_argument("--settings", default=str(ROOT / "flow/settings.tcl"))
    args = parser.parse_args()

    # figures of every run, with the state of the check that measured each
    figures = {}
    for path in args.reports:
        try:
            report = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path} ({error})")
        for check, result in report.get("checks", {}).items():
            for name, figure in result.get("figures", {}).items():
                figures.setdefault(name, (figure.get("value"), path, check, result.get("status")))

    # goals of the specification, and the floorplan's utilization with its band
    try:
        goals = tomllib.load(open(args.limits, "rb")).get("goal", [])
        settings = open(args.settings).read()
    except (OSError, ValueError) as error:
        fail(f"cannot read the targets ({error})")
    if not goals:
        fail(f"{args.limits} holds no goal")
    utilization = 100.0 * setting(settings, "utilization")
    band = 100.0 * setting(settings, "utilization_band")
    targets = [(goal["figure"], goal.get("min"), goal.get("max")) for goal in goals]
    targets.append(("utilisation_pct", utilization - band, utilization + band))

    misses = 0
    print(f"{'figure':28} {'value':>10} {'target':>16}  run")
    for name, low, high in targets:
        if low is not None and high is not None:
            wanted = f"{low:g} to {high:g}"
        elif low is not None:
            wanted = f">= {low:g}"
        else:
            wanted = f"<= {high:g}"
        if name not in figures:
            print(f"{name:28} {'missing':>10} {wanted:>16}  FAIL")
            misses += 1
            continue
        value, path, check, status = figures[name]
        if status not in ("pass", "open") or not isinstance(value, (int, float)):
            print(f"{name:28} {'unusable':>10} {wanted:>16}  FAIL  {path} ({check} {status})")
            misses += 1
            continue
        ok = (low is None or value >= low) and (high is None or value <= high)
        print(f"{name:28} {value:>10.4g} {wanted:>16}  {'pass' if ok else 'FAIL'}  {path}")
        misses += 0 if ok else 1

    if misses:
        fail(f"{misses} of {len(targets)} figures missed or missing")
    print(f"FIGURES PASS: {len(targets)} figures within their targets")


if __name__ == "__main__":
    main()
