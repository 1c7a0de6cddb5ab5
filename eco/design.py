"""Writes the design description of a level's A1 revision from its A0 one.

The RTL and bench files move to the patched copies under the given folder.
The bench holds twelve runs at most and A0 has twelve, so the run of the A1
changes follows the conflicts run in the same simulation.
"""
import json
import sys

level, source_folder, output = sys.argv[1:4]
with open(f"designs/{level}.json") as stream:
    design = json.load(stream)
design["files"] = [f"{source_folder}/{name}" for name in design["files"]]
bench = design.get("bench")
if bench:
    bench["files"] = [f"{source_folder}/{name}" for name in bench["files"]]
    runs = bench["plusargs"]
    if "+test=conflicts" not in runs:
        sys.exit(f"{level}: no conflicts run to follow")
    runs[runs.index("+test=conflicts")] = "+test=conflicts +then=respin"
    if len(runs) > 12:
        sys.exit(f"{level}: more than twelve bench runs")
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
