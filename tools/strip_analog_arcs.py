#!/usr/bin/env python3
"""Copy the pad Liberty without the analog pad's pad-to-pad arc, which synthesis refuses."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("cell (sg13g2_IOPadAnalog)")
arc = re.compile(r"\n\s*timing \(\) \{")
match = arc.search(text, start)
depth = 0
position = match.end() - 1
while True:
    if text[position] == "{":
        depth += 1
    elif text[position] == "}":
        depth -= 1
        if depth == 0:
            break
    position += 1
with open(target, "w") as out:
    out.write(text[:match.start()] + text[position + 1:])
