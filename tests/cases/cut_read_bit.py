#!/usr/bin/env python3
"""Cut one read data bit of bank 3's port A from its loads in a netlist, which the BIST run must reject."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
macro = re.search(r"\\u_core/u_bank3/u_macro\s+\(", text)
if macro is None:
    sys.exit(f"no bank 3 macro in {source}")
port = re.compile(r"\.A_DOUT\(\{\s*([^,\s]+)")
found = port.search(text, macro.end())
if found is None or text.find(");", macro.end()) < found.start():
    sys.exit(f"no A_DOUT bus on bank 3 in {source}")

# the macro now drives a wire of its own, and the old net has no driver
text = text[:found.start(1)] + "read_bit_cut" + text[found.end(1):]
module = re.search(r"^module maesteg\s*\(.*?\);\n", text, re.MULTILINE | re.DOTALL)
if module is None:
    sys.exit(f"no module maesteg in {source}")
text = text[:module.end()] + " wire read_bit_cut;\n" + text[module.end():]
open(target, "w").write(text)
print(f"bank 3 A_DOUT[31] cut from net {found.group(1)}")
