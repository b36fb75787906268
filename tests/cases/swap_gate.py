#!/usr/bin/env python3
"""Swap one NAND gate of a netlist for a NOR, which the equivalence check must reject."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+(\S+)\s*\()", re.MULTILINE)
match = pattern.search(text)
if match is None:
    sys.exit(f"no sg13g2_nand2_1 found in {source}")
text = text[:match.start()] + match.expand(r"\1sg13g2_nor2_1\2") + text[match.end():]
open(target, "w").write(text)
print(f"swapped {match.group(3)} to sg13g2_nor2_1")
