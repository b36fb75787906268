#!/usr/bin/env python3
"""Copy of the sign-off configuration without the first VDD feed point.

The feed points may stand in a file that the configuration includes; that file
is then copied beside OUT without the point, and OUT includes the copy.

usage: drop_feed_point.py CONFIG OUT
"""
import pathlib
import re
import sys
import tomllib

PATTERN = re.compile(r"^sources\.VDD = \[(\[[^]]*\]), ", re.MULTILINE)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    config, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    text = config.read_text()
    line = PATTERN.search(text)
    if line is not None:
        out.write_text(text[:line.start(1)] + text[line.end(0):])
        print(f"wrote {out} without the VDD feed point {line.group(1)}")
        return 0
    includes = tomllib.loads(text).get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        included = pathlib.Path(path).read_text()
        line = PATTERN.search(included)
        if line is None:
            continue
        copy = out.parent / pathlib.Path(path).name
        copy.write_text(included[:line.start(1)] + included[line.end(0):])
        out.write_text(text.replace(f'"{path}"', f'"{copy}"'))
        print(f"wrote {out}, including {copy} without the VDD feed point {line.group(1)}")
        return 0
    print(f"no VDD feed points in {config} or the files that it includes")
    return 1


if __name__ == "__main__":
    sys.exit(main())
