include = "signoff/fhs_gather.limits.toml"
design = "build/a1/designs/fhs_gather.json"

[files]
synth = "build/a1/synth/fhs_gather/synth.v"
def = "build/a1/fhs_gather/final.def"
gds = "build/a1/fhs_gather/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhs_gather.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhs_gather.shift.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan in constraints/README.rst
[[timing.port]]
name = ["vec_valid", "vec_data", "rq0_credit", "rq1_credit", "rt0_*", "rt1_*", "px0_credit", "px1_credit", "cfg_*", "spare_in", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["vec_ready", "rq0_*", "rq1_*", "px0_*", "px1_*", "st_clamp", "spare_out"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The bench runs the whole top, so the other partition's SRAMs need their
# models too.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# INSERTED SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["spare_in[1]"]
reason = "spare input left for a later respin, tied low at the top; bit 0 is the STATUS read strobe that the A1 sticky bit reads"

[[allow]]
what = "unread_input"
names = ["vec_data[52]", "vec_data[53]", "vec_data[54]", "vec_data[55]", "vec_data[56]", "vec_data[57]", "vec_data[58]", "vec_data[59]", "vec_data[60]", "vec_data[61]"]
reason = "reserved bits of the vector format, which the specification sets to 0 and the block ignores"

[[allow]]
what = "constant_output"
names = ["spare_out[1]"]
reason = "spare output left for a later respin, tied low; bit 0 is the A1 sticky clamp bit"

# REVISION A1
# A metal-only change of the routed A0: the same cells in the same places,
# the same ports, pins, outline and clock tree, and nothing on M1 or below.
[frozen]
start = "build/fhs_gather/final.def"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1"]
# The change joins spare cells whose pins are on M1, so each rewired pin
# takes a V1 via, which the check counts under M1; the requirement keeps
# M1 and what lies below it and changes vias above M1, and the GDS XOR
# below V1 (make eco-xor) finds M1 unchanged. The nets are those the ECO
# script routes; the tie that held the reserved STATUS bit low stays in its
# place with its output unconnected.
except = ["a1_*", "spare_out[0]", "spare_in[0]", "spare_1_4_low", "spare_1_2_low", "spare_1_4_SDFHx1_5_scan", "spare_1_0_low", "spare_1_5_low", "_00228_", "_00229_", "net5717"]
reason = "V1 vias on the M1 pins of the spare cells and the cells they join, which the change must reach from M2"

[[goal]]
figure = "cells_added"
max = 0

# The tie that held the reserved STATUS bit (spare_out[0]) low stays in its
# place, its output unconnected once the sticky bit drives the port; the
# netlist comparison counts a cell without connections as removed, while
# placement and base layers find every cell where it was.
[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
