#!/usr/bin/env python3
"""Copy a sign-off report with the latency one crossing over its goal, which the figures check must reject."""
import json
import sys

source, target = sys.argv[1], sys.argv[2]
report = json.load(open(source))
figure = report.get("checks", {}).get("bench", {}).get("figures", {}).get("bench_latency_crossings")
if figure is None:
    sys.exit(f"{source} has no bench_latency_crossings")
figure["value"] = 11.0
report["figures"]["bench_latency_crossings"] = 11.0
json.dump(report, open(target, "w"), indent=1)
print("bench_latency_crossings set to 11 crossings")
