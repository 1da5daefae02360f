#!/usr/bin/env python3
"""Design description of a patched copy, its RTL and bench named from the project's root."""
import json
import sys

design_path, copy_root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))

# The bench reads its cases from the working folder, which is the project's root, and the copy's
# cases are the frozen ones, so data paths stay as they are.
def moved(path):
    return f"{copy_root}/{path}" if path.startswith(("rtl/", "tb/")) else path

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc") or []]
if design.get("model"):
    design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
