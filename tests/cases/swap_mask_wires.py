#!/usr/bin/env python3
"""Swap the rowa0 and rowa1 port masks at their gates, which the equivalence check must reject."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
names = {"fe_mask_rowa0_late": "fe_mask_rowa1_late", "fe_mask_rowa1_late": "fe_mask_rowa0_late"}
# only the gate inputs move; the delay cells keep driving their own nets
pattern = re.compile(r"\.(A|B|A1|A2|B1)\((fe_mask_rowa[01]_late)\)")
text, count = pattern.subn(lambda match: f".{match.group(1)}({names[match.group(2)]})", text)
if count != 2:
    sys.exit(f"expected one gate input on each of the rowa masks in {source}, found {count}")
open(target, "w").write(text)
print("swapped the rowa0 and rowa1 masks at their gates")
