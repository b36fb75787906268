#!/usr/bin/env python3
"""Copy of the sign-off configuration without the first VDD feed point.

usage: drop_feed_point.py CONFIG OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    line = re.search(r"^sources\.VDD = \[(\[[^]]*\]), ", text, re.MULTILINE)
    if line is None:
        print(f"no VDD feed points in {sys.argv[1]}")
        return 1
    text = text[:line.start(1)] + text[line.end(0):]
    open(sys.argv[2], "w").write(text)
    print(f"wrote {sys.argv[2]} without the VDD feed point {line.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
