#!/usr/bin/env python3
"""Move the first revision join's routed wire of a DEF by one site, for check-revision-fails."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as f:
    text = f.read()
nets = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
for entry in re.finditer(r"^\s*- \S+[^;]*?u_revision\\/g_revision\\\[0\\\]\.u_low L_LO[^;]*?\+ ROUTED (\S+) \( (\d+) ", nets.group(0), re.M | re.S):
    start = nets.start() + entry.start(2)
    end = nets.start() + entry.end(2)
    moved = text[:start] + str(int(entry.group(2)) + 480) + text[end:]
    break
else:
    sys.exit(f"{source}: no routed wire on revision bit 0's low tie")
with open(target, "w") as f:
    f.write(moved)
