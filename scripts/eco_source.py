#!/usr/bin/env python3
"""Point the patched copy's design.json and bench at the copy's own files."""
import json
import os
import sys

source = sys.argv[1].rstrip("/")
path = os.path.join(source, "design.json")
with open(path) as stream:
    design = json.load(stream)


def moved(name):
    if not os.path.exists(os.path.join(source, name)):
        raise SystemExit(f"eco_source: {name} is not in {source}")
    return f"{source}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")

# The bench runs from the project's root and opens its vector sets by a relative path.
bench = os.path.join(source, "tb", "menkent_tcr_tb.sv")
default = 'folder = {"tb/vectors/", test};'
with open(bench) as stream:
    text = stream.read()
if text.count(default) != 1:
    raise SystemExit(f"eco_source: {bench} does not name its vector folder as expected")
with open(bench, "w") as stream:
    stream.write(text.replace(default, f'folder = {{"{source}/tb/vectors/", test}};'))
