"""Writes one file of the kit's cell models for every threshold flavour.

The kit ships models of its RVT cells alone. The LVT and SLVT cells have the
same functions, so their models are copies under their own names. Each
primitive is kept once, and cells that the project models itself are left out.
"""
import re
import sys

output = sys.argv[1]
skip = set(sys.argv[2].split(",")) if len(sys.argv) > 2 and sys.argv[2] else set()
sources = sys.argv[3:]

modules = {}
primitives = {}
for source in sources:
    with open(source) as stream:
        text = stream.read()
    for name, body in re.findall(r"^primitive\s+(\w+)(.*?)^endprimitive", text, re.M | re.S):
        primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
    for name, body in re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b(.*?)^endmodule", text, re.M | re.S):
        modules.setdefault(name, body)

with open(output, "w") as stream:
    stream.write("`timescale 1ns/10ps\n")
    stream.writelines(primitives.values())
    for flavour in ("R", "L", "SL"):
        for name, body in modules.items():
            renamed = name[:-1] + flavour
            if renamed in skip:
                continue
            stream.write(f"module {renamed}{body}endmodule\n")
print(f"{len(modules)} cells in 3 flavours, {len(primitives)} primitives")
