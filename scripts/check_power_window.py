#!/usr/bin/env python3
"""Hold a sign-off configuration's power window to the bench's own window."""
import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity table of the workload run, counted over window_open")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] from_ns and to_ns")
    parser.add_argument("--tolerance-ns", type=float, default=0.001)
    args = parser.parse_args()

    with open(args.config, "rb") as config_file:
        power = tomllib.load(config_file).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        print(f"POWER WINDOW FAIL: {args.config} sets no [power] from_ns and to_ns")
        return 1

    window = None
    with open(args.activity) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "window":
                window = (int(fields[1]) / 1000.0, int(fields[2]) / 1000.0)
    if window is None:
        print(f"POWER WINDOW FAIL: {args.activity} has no window line")
        return 1

    configured = (float(power["from_ns"]), float(power["to_ns"]))
    off = max(abs(configured[0] - window[0]), abs(configured[1] - window[1]))
    verdict = "PASS" if off <= args.tolerance_ns else "FAIL"
    print(f"POWER WINDOW {verdict}: {args.config} takes {configured[0]:.3f} to {configured[1]:.3f} ns, "
          f"the bench's window in {args.activity} is {window[0]:.3f} to {window[1]:.3f} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
