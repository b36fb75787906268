"""Design file of a patched copy of the project, for the sign-off command.

The command reads sources and case files by their paths from the project's
root, so every path of the copy's design.json gets the copy's folder in
front, and each bench run names the copy's case folder.
"""

import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{folder}/{path}" for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={folder}/tests/cases" for run in design["bench"]["plusargs"]]
design["model"] = f"{folder}/{design['model']}"
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
