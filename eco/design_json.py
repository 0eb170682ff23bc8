"""Writes the patched copy's design.json, with its RTL and bench files under the copy.

signoff resolves every path of design.json from the project's root, so the copy's own
sources are named by their path from there. Bench data and the other keys stay on the
checkout's files, which the patches do not touch. Bench runs named after the three
arguments replace the copy's list of runs.
"""
import json
import sys

source, target, prefix = sys.argv[1:4]
runs = sys.argv[4:]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
if runs:
    design["bench"]["plusargs"] = [f"+test={name}" for name in runs]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
