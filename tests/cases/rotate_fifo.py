#!/usr/bin/env python3
"""Turn the stub FIFO of a placed DEF a quarter turn, which the floorplan check must reject.

A quarter turn lays the macro's Metal4 supply pins parallel to the Metal5
straps, the fault that the architecture's floorplan rules out.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+u_core\\/u_stub_ram\\/u_macro\s+\S+\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)")
text, count = pattern.subn(r"\1E", text)
if count != 1:
    sys.exit(f"no stub FIFO found in {source}")
open(target, "w").write(text)
