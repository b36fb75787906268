#!/usr/bin/env python3
"""Print the RTL file list: design.json's when it exists, else rtl/ with packages first."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent
design = root / "design.json"
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    sources = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
    files = [f for f in sources if f.endswith("_pkg.sv")] + [f for f in sources if not f.endswith("_pkg.sv")]
print(" ".join(files))
