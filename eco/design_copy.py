#!/usr/bin/env python3
"""Design description of the patched copy, with its paths led into the copy."""
import json
import sys

source, copy_root, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

def lead(path):
    return f"{copy_root}/{path}"

design["files"] = [lead(path) for path in design["files"]]
design["inc"] = [lead(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [lead(path) for path in bench["files"]]
bench["inc"] = [lead(path) for path in bench["inc"]]

design["model"] = lead(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_copy: {target} with {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")
