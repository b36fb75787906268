#!/usr/bin/env python3
"""Liberty copies of the pads and the monitor for the equivalence check.

eqcheck takes a cell marked pad_cell as a box, so scan_en held at its port
would not reach the scan flops. The copies drop that mark, and the input and
output pads are then read as the buffers of their functions.

The monitor and its analog pads meet on nets that join two inout pins, which
the reference refuses as several drivers. In the copies these pins point from
the pad to the monitor, so each net has one driver and the monitor's pins are
still compared.
"""
import re
import sys

io_source, io_target, monitor_source, monitor_target = sys.argv[1:5]


def cell_span(text, name):
    start = text.index(f"cell ({name})")
    depth = 0
    position = text.index("{", start)
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
        position += 1


text = open(io_source).read()
text, marks = re.subn(r"\n\s*pad_cell\s*:\s*true\s*;", "", text)
if marks == 0:
    sys.exit(f"no pad cells found in {io_source}")

start, end = cell_span(text, "sg13g2_IOPadAnalog")
cell = text[start:end]
cell, pads = re.subn(r"(pin \(pad\) \{\s*)direction\s*:\s*inout\s*;(\s*function\s*:\s*\"[^\"]*\"\s*;)?",
                     r"\1direction : input;", cell)
cell, cores = re.subn(r"(pin \(padres\) \{\s*)direction\s*:\s*inout\s*;",
                      r'\1direction : output;\n            function : "pad";', cell)
if pads != 1 or cores != 1:
    sys.exit(f"unexpected pins of sg13g2_IOPadAnalog in {io_source}")
open(io_target, "w").write(text[:start] + cell + text[end:])

text = open(monitor_source).read()
text, pins = re.subn(r"direction\s*:\s*inout\s*;", "direction : input ;", text)
if pins != 3:
    sys.exit(f"expected three monitor pins in {monitor_source}, found {pins}")
open(monitor_target, "w").write(text)
