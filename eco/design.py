"""Writes the design description of a level's A1 revision from its A0 one.

The RTL and bench files move to the patched copies under the given folder,
and the top's bench gains the run of the A1 changes.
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
    bench["plusargs"] = bench["plusargs"] + ["+test=respin"]
    if len(bench["plusargs"]) > 12:
        sys.exit(f"{level}: more than twelve bench runs")
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
