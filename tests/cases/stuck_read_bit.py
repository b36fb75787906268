#!/usr/bin/env python3
"""Copy the kit's two-port SRAM core model with read data bit 0 of port A stuck at 0."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
read = "dr_a_r<=mem_arr[A_ADDR_MUX];"
if text.count(read) != 1:
    sys.exit(f"expected one port A read in {source}, found {text.count(read)}")
text = text.replace(read, "begin dr_a_r<=mem_arr[A_ADDR_MUX]; dr_a_r[0]<=1'b0; end")
open(target, "w").write(text)
print(f"port A read data bit 0 stuck at 0 in {target}")
