"""Design file of the 130 MHz grade, for the sign-off command.

The grade runs the same bench on the same sources with the core clock at
7.692 ns and the crossing clock at three core periods. Each run takes its
cases from the grade's folder, which the model writes for that period.
"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--core-period-ns", type=float, required=True)
parser.add_argument("--cases", required=True, help="case folder of the grade")
args = parser.parse_args()

design = json.load(open(args.source))
periods = {"clk_core": args.core_period_ns, "clk_xing": round(3 * args.core_period_ns, 3)}
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
if periods:
    raise SystemExit(f"{args.source} has no clock on {sorted(periods)}")
design["bench"]["data"] = design["bench"]["data"] + [args.cases]
design["bench"]["plusargs"] = [f"{run} +cases={args.cases}" for run in design["bench"]["plusargs"]]
with open(args.target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
