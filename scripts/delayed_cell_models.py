#!/usr/bin/env python3
"""Copy the kit's cell models with a small delay on every flip-flop and latch output."""
import re
import sys

# Without a delay, a flop on a deeper branch of the clock tree takes the new
# value of the flop before it, and a chain loses bits. Lockup latches guard
# only the changes of clock within a chain.
DELAY_NS = "0.01"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"^(\s*ihp_(?:dff|latch)\w*)\s*\(", rf"\1 #{DELAY_NS} (", text, flags=re.MULTILINE)
if count == 0:
    sys.exit(f"no flip-flop or latch found in {source}")
open(target, "w").write(text)
print(f"{count} sequential cells delayed by {DELAY_NS} ns")
