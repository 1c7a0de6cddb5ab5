include = "signoff/fhs_top.limits.toml"
design = "build/a1/designs/fhs_top.json"

[files]
synth = "build/a1/synth/fhs_top/synth.v"
def = "build/a1/fhs_top/final.def"
gds = "build/a1/fhs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhs_top.shift.sdc"]

# Scan ports in functional mode: 40% of the period of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# HARDENED PARTITIONS
# The slice is the same in A0 and A1, so A1 takes the A0 slice and its
# sign-off by reference; gather is its A1 layout.
[[macro]]
name = "fhs_slice"
lef = "build/fhs_slice/fhs_slice.lef"
gds = "build/fhs_slice/final.gds"
lib = { slow = "build/fhs_slice/fhs_slice_slow.lib", typical = "build/fhs_slice/fhs_slice_typical.lib", fast = "build/fhs_slice/fhs_slice_fast.lib" }

[[macro]]
name = "fhs_gather"
lef = "build/a1/fhs_gather/fhs_gather.lef"
gds = "build/a1/fhs_gather/final.gds"
lib = { slow = "build/a1/fhs_gather/fhs_gather_slow.lib", typical = "build/a1/fhs_gather/fhs_gather_typical.lib", fast = "build/a1/fhs_gather/fhs_gather_fast.lib" }

# SRAMS INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_request"]
reason = "register-port request into the core, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack"]
reason = "core acknowledge back to the register port, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_in_reset"]
reason = "core-in-reset level into the register port, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_we", "u_reg_port.core_addr", "u_reg_port.core_wdata"]
reason = "held by the four-phase handshake while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
reason = "held by the four-phase handshake while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["u_gather.spare_out[1]"]
reason = "gather ties spare_out[1] low, so STATUS[2] reads a constant; spare_out[0] is the A1 sticky bit, a core-domain flop of gather"

# ALLOWED STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits that no register holds: FRAME_SIZE keeps bits 9:0 and 25:16, CONTROL bit 0, and a write to CONFLICTS or CLAMPS clears them whatever its data"

# INSERTED SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0, "u_gather/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the chains rewire the partitions' scan inputs, which the RTL ties low"

# REVISION A1
# A metal-only change of the routed A0: the same cells in the same places,
# the same ports, pins, outline and clock tree, and nothing on M1 or below.
[frozen]
start = "build/fhs_top/final.def"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1"]
# The change joins spare cells whose pins are on M1, so each rewired pin
# takes a V1 via, which the check counts under M1; the requirement keeps
# M1 and what lies below it and changes vias above M1, and the GDS XOR
# below V1 (make eco-xor) finds M1 unchanged. The nets are those the ECO
# script routes with a new or removed V1: its new nets, the priority, the
# conflict and reset copies that the spare flop reads, gather's status
# output (_10606_) at the first repeater's input, the tie nets of the two
# spare groups used, and the net of the tie copy that the priority
# replaces, whose V1 goes. The flop's scan net is routed too, but keeps
# its V1 vias, and a name that matches no change fails the check.
except = ["a1_*", "u_hub.u_arbiter.u_priority/net51", "_15127_", "net4396", "_10606_", "spare_hub_low", "spare_spine_lower_0_low", "net7066"]
reason = "V1 vias on the M1 pins of the spare cells and the cells they join, which the change must reach from M2"

[[goal]]
figure = "cells_added"
max = 0

# The priority module's tie and the tie copy that held the priority's AO21
# load low stay in their places, their outputs unconnected once the spare
# flop drives the priority; the netlist comparison counts a cell without
# connections as removed, while placement and base layers find every cell
# where it was.
[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# SUPPLY
# Bumps of each rail on a 36 um square pitch over the block, the two rails
# offset by half a pitch, three feed points along the M9 strap under each
# 16 um bump footprint. The power grid script writes these sources from the
# die size (FHS_BUMPS_TOML); the M9 straps run under every bump column.
[power]
mode = "func"

[power.sources]
VDD = [["M9", 16.500, 11.432], ["M9", 16.500, 18.182], ["M9", 16.500, 24.932], ["M9", 22.500, 11.432], ["M9", 22.500, 18.182], ["M9", 22.500, 24.932], ["M9", 28.500, 11.432], ["M9", 28.500, 18.182], ["M9", 28.500, 24.932], ["M9", 16.500, 82.505], ["M9", 16.500, 89.255], ["M9", 16.500, 96.005], ["M9", 22.500, 82.505], ["M9", 22.500, 89.255], ["M9", 22.500, 96.005], ["M9", 28.500, 82.505], ["M9", 28.500, 89.255], ["M9", 28.500, 96.005], ["M9", 16.500, 153.578], ["M9", 16.500, 160.328], ["M9", 16.500, 167.078], ["M9", 22.500, 153.578], ["M9", 22.500, 160.328], ["M9", 22.500, 167.078], ["M9", 28.500, 153.578], ["M9", 28.500, 160.328], ["M9", 28.500, 167.078], ["M9", 16.500, 224.651], ["M9", 16.500, 231.401], ["M9", 16.500, 238.151], ["M9", 22.500, 224.651], ["M9", 22.500, 231.401], ["M9", 22.500, 238.151], ["M9", 28.500, 224.651], ["M9", 28.500, 231.401], ["M9", 28.500, 238.151], ["M9", 52.500, 46.969], ["M9", 52.500, 53.719], ["M9", 52.500, 60.469], ["M9", 58.500, 46.969], ["M9", 58.500, 53.719], ["M9", 58.500, 60.469], ["M9", 64.500, 46.969], ["M9", 64.500, 53.719], ["M9", 64.500, 60.469], ["M9", 52.500, 118.042], ["M9", 52.500, 124.792], ["M9", 52.500, 131.542], ["M9", 58.500, 118.042], ["M9", 58.500, 124.792], ["M9", 58.500, 131.542], ["M9", 64.500, 118.042], ["M9", 64.500, 124.792], ["M9", 64.500, 131.542], ["M9", 52.500, 189.115], ["M9", 52.500, 195.865], ["M9", 52.500, 202.615], ["M9", 58.500, 189.115], ["M9", 58.500, 195.865], ["M9", 58.500, 202.615], ["M9", 64.500, 189.115], ["M9", 64.500, 195.865], ["M9", 64.500, 202.615], ["M9", 52.500, 260.188], ["M9", 52.500, 266.938], ["M9", 52.500, 273.688], ["M9", 58.500, 260.188], ["M9", 58.500, 266.938], ["M9", 58.500, 273.688], ["M9", 64.500, 260.188], ["M9", 64.500, 266.938], ["M9", 64.500, 273.688], ["M9", 88.500, 11.432], ["M9", 88.500, 18.182], ["M9", 88.500, 24.932], ["M9", 94.500, 11.432], ["M9", 94.500, 18.182], ["M9", 94.500, 24.932], ["M9", 100.500, 11.432], ["M9", 100.500, 18.182], ["M9", 100.500, 24.932], ["M9", 88.500, 82.505], ["M9", 88.500, 89.255], ["M9", 88.500, 96.005], ["M9", 94.500, 82.505], ["M9", 94.500, 89.255], ["M9", 94.500, 96.005], ["M9", 100.500, 82.505], ["M9", 100.500, 89.255], ["M9", 100.500, 96.005], ["M9", 88.500, 153.578], ["M9", 88.500, 160.328], ["M9", 88.500, 167.078], ["M9", 94.500, 153.578], ["M9", 94.500, 160.328], ["M9", 94.500, 167.078], ["M9", 100.500, 153.578], ["M9", 100.500, 160.328], ["M9", 100.500, 167.078], ["M9", 88.500, 224.651], ["M9", 88.500, 231.401], ["M9", 88.500, 238.151], ["M9", 94.500, 224.651], ["M9", 94.500, 231.401], ["M9", 94.500, 238.151], ["M9", 100.500, 224.651], ["M9", 100.500, 231.401], ["M9", 100.500, 238.151], ["M9", 124.500, 46.969], ["M9", 124.500, 53.719], ["M9", 124.500, 60.469], ["M9", 130.500, 46.969], ["M9", 130.500, 53.719], ["M9", 130.500, 60.469], ["M9", 136.500, 46.969], ["M9", 136.500, 53.719], ["M9", 136.500, 60.469], ["M9", 124.500, 118.042], ["M9", 124.500, 124.792], ["M9", 124.500, 131.542], ["M9", 130.500, 118.042], ["M9", 130.500, 124.792], ["M9", 130.500, 131.542], ["M9", 136.500, 118.042], ["M9", 136.500, 124.792], ["M9", 136.500, 131.542], ["M9", 124.500, 189.115], ["M9", 124.500, 195.865], ["M9", 124.500, 202.615], ["M9", 130.500, 189.115], ["M9", 130.500, 195.865], ["M9", 130.500, 202.615], ["M9", 136.500, 189.115], ["M9", 136.500, 195.865], ["M9", 136.500, 202.615], ["M9", 124.500, 260.188], ["M9", 124.500, 266.938], ["M9", 124.500, 273.688], ["M9", 130.500, 260.188], ["M9", 130.500, 266.938], ["M9", 130.500, 273.688], ["M9", 136.500, 260.188], ["M9", 136.500, 266.938], ["M9", 136.500, 273.688], ["M9", 160.500, 11.432], ["M9", 160.500, 18.182], ["M9", 160.500, 24.932], ["M9", 166.500, 11.432], ["M9", 166.500, 18.182], ["M9", 166.500, 24.932], ["M9", 172.500, 11.432], ["M9", 172.500, 18.182], ["M9", 172.500, 24.932], ["M9", 160.500, 82.505], ["M9", 160.500, 89.255], ["M9", 160.500, 96.005], ["M9", 166.500, 82.505], ["M9", 166.500, 89.255], ["M9", 166.500, 96.005], ["M9", 172.500, 82.505], ["M9", 172.500, 89.255], ["M9", 172.500, 96.005], ["M9", 160.500, 153.578], ["M9", 160.500, 160.328], ["M9", 160.500, 167.078], ["M9", 166.500, 153.578], ["M9", 166.500, 160.328], ["M9", 166.500, 167.078], ["M9", 172.500, 153.578], ["M9", 172.500, 160.328], ["M9", 172.500, 167.078], ["M9", 160.500, 224.651], ["M9", 160.500, 231.401], ["M9", 160.500, 238.151], ["M9", 166.500, 224.651], ["M9", 166.500, 231.401], ["M9", 166.500, 238.151], ["M9", 172.500, 224.651], ["M9", 172.500, 231.401], ["M9", 172.500, 238.151], ["M9", 196.500, 46.969], ["M9", 196.500, 53.719], ["M9", 196.500, 60.469], ["M9", 202.500, 46.969], ["M9", 202.500, 53.719], ["M9", 202.500, 60.469], ["M9", 208.500, 46.969], ["M9", 208.500, 53.719], ["M9", 208.500, 60.469], ["M9", 196.500, 118.042], ["M9", 196.500, 124.792], ["M9", 196.500, 131.542], ["M9", 202.500, 118.042], ["M9", 202.500, 124.792], ["M9", 202.500, 131.542], ["M9", 208.500, 118.042], ["M9", 208.500, 124.792], ["M9", 208.500, 131.542], ["M9", 196.500, 189.115], ["M9", 196.500, 195.865], ["M9", 196.500, 202.615], ["M9", 202.500, 189.115], ["M9", 202.500, 195.865], ["M9", 202.500, 202.615], ["M9", 208.500, 189.115], ["M9", 208.500, 195.865], ["M9", 208.500, 202.615], ["M9", 196.500, 260.188], ["M9", 196.500, 266.938], ["M9", 196.500, 273.688], ["M9", 202.500, 260.188], ["M9", 202.500, 266.938], ["M9", 202.500, 273.688], ["M9", 208.500, 260.188], ["M9", 208.500, 266.938], ["M9", 208.500, 273.688], ["M9", 232.500, 11.432], ["M9", 232.500, 18.182], ["M9", 232.500, 24.932], ["M9", 238.500, 11.432], ["M9", 238.500, 18.182], ["M9", 238.500, 24.932], ["M9", 244.500, 11.432], ["M9", 244.500, 18.182], ["M9", 244.500, 24.932], ["M9", 232.500, 82.505], ["M9", 232.500, 89.255], ["M9", 232.500, 96.005], ["M9", 238.500, 82.505], ["M9", 238.500, 89.255], ["M9", 238.500, 96.005], ["M9", 244.500, 82.505], ["M9", 244.500, 89.255], ["M9", 244.500, 96.005], ["M9", 232.500, 153.578], ["M9", 232.500, 160.328], ["M9", 232.500, 167.078], ["M9", 238.500, 153.578], ["M9", 238.500, 160.328], ["M9", 238.500, 167.078], ["M9", 244.500, 153.578], ["M9", 244.500, 160.328], ["M9", 244.500, 167.078], ["M9", 232.500, 224.651], ["M9", 232.500, 231.401], ["M9", 232.500, 238.151], ["M9", 238.500, 224.651], ["M9", 238.500, 231.401], ["M9", 238.500, 238.151], ["M9", 244.500, 224.651], ["M9", 244.500, 231.401], ["M9", 244.500, 238.151], ["M9", 268.500, 46.969], ["M9", 268.500, 53.719], ["M9", 268.500, 60.469], ["M9", 274.500, 46.969], ["M9", 274.500, 53.719], ["M9", 274.500, 60.469], ["M9", 280.500, 46.969], ["M9", 280.500, 53.719], ["M9", 280.500, 60.469], ["M9", 268.500, 118.042], ["M9", 268.500, 124.792], ["M9", 268.500, 131.542], ["M9", 274.500, 118.042], ["M9", 274.500, 124.792], ["M9", 274.500, 131.542], ["M9", 280.500, 118.042], ["M9", 280.500, 124.792], ["M9", 280.500, 131.542], ["M9", 268.500, 189.115], ["M9", 268.500, 195.865], ["M9", 268.500, 202.615], ["M9", 274.500, 189.115], ["M9", 274.500, 195.865], ["M9", 274.500, 202.615], ["M9", 280.500, 189.115], ["M9", 280.500, 195.865], ["M9", 280.500, 202.615], ["M9", 268.500, 260.188], ["M9", 268.500, 266.938], ["M9", 268.500, 273.688], ["M9", 274.500, 260.188], ["M9", 274.500, 266.938], ["M9", 274.500, 273.688], ["M9", 280.500, 260.188], ["M9", 280.500, 266.938], ["M9", 280.500, 273.688]]
VSS = [["M9", 19.500, 46.969], ["M9", 19.500, 53.719], ["M9", 19.500, 60.469], ["M9", 25.500, 46.969], ["M9", 25.500, 53.719], ["M9", 25.500, 60.469], ["M9", 31.500, 46.969], ["M9", 31.500, 53.719], ["M9", 31.500, 60.469], ["M9", 19.500, 118.042], ["M9", 19.500, 124.792], ["M9", 19.500, 131.542], ["M9", 25.500, 118.042], ["M9", 25.500, 124.792], ["M9", 25.500, 131.542], ["M9", 31.500, 118.042], ["M9", 31.500, 124.792], ["M9", 31.500, 131.542], ["M9", 19.500, 189.115], ["M9", 19.500, 195.865], ["M9", 19.500, 202.615], ["M9", 25.500, 189.115], ["M9", 25.500, 195.865], ["M9", 25.500, 202.615], ["M9", 31.500, 189.115], ["M9", 31.500, 195.865], ["M9", 31.500, 202.615], ["M9", 19.500, 260.188], ["M9", 19.500, 266.938], ["M9", 19.500, 273.688], ["M9", 25.500, 260.188], ["M9", 25.500, 266.938], ["M9", 25.500, 273.688], ["M9", 31.500, 260.188], ["M9", 31.500, 266.938], ["M9", 31.500, 273.688], ["M9", 55.500, 11.432], ["M9", 55.500, 18.182], ["M9", 55.500, 24.932], ["M9", 61.500, 11.432], ["M9", 61.500, 18.182], ["M9", 61.500, 24.932], ["M9", 67.500, 11.432], ["M9", 67.500, 18.182], ["M9", 67.500, 24.932], ["M9", 55.500, 82.505], ["M9", 55.500, 89.255], ["M9", 55.500, 96.005], ["M9", 61.500, 82.505], ["M9", 61.500, 89.255], ["M9", 61.500, 96.005], ["M9", 67.500, 82.505], ["M9", 67.500, 89.255], ["M9", 67.500, 96.005], ["M9", 55.500, 153.578], ["M9", 55.500, 160.328], ["M9", 55.500, 167.078], ["M9", 61.500, 153.578], ["M9", 61.500, 160.328], ["M9", 61.500, 167.078], ["M9", 67.500, 153.578], ["M9", 67.500, 160.328], ["M9", 67.500, 167.078], ["M9", 55.500, 224.651], ["M9", 55.500, 231.401], ["M9", 55.500, 238.151], ["M9", 61.500, 224.651], ["M9", 61.500, 231.401], ["M9", 61.500, 238.151], ["M9", 67.500, 224.651], ["M9", 67.500, 231.401], ["M9", 67.500, 238.151], ["M9", 91.500, 46.969], ["M9", 91.500, 53.719], ["M9", 91.500, 60.469], ["M9", 97.500, 46.969], ["M9", 97.500, 53.719], ["M9", 97.500, 60.469], ["M9", 103.500, 46.969], ["M9", 103.500, 53.719], ["M9", 103.500, 60.469], ["M9", 91.500, 118.042], ["M9", 91.500, 124.792], ["M9", 91.500, 131.542], ["M9", 97.500, 118.042], ["M9", 97.500, 124.792], ["M9", 97.500, 131.542], ["M9", 103.500, 118.042], ["M9", 103.500, 124.792], ["M9", 103.500, 131.542], ["M9", 91.500, 189.115], ["M9", 91.500, 195.865], ["M9", 91.500, 202.615], ["M9", 97.500, 189.115], ["M9", 97.500, 195.865], ["M9", 97.500, 202.615], ["M9", 103.500, 189.115], ["M9", 103.500, 195.865], ["M9", 103.500, 202.615], ["M9", 91.500, 260.188], ["M9", 91.500, 266.938], ["M9", 91.500, 273.688], ["M9", 97.500, 260.188], ["M9", 97.500, 266.938], ["M9", 97.500, 273.688], ["M9", 103.500, 260.188], ["M9", 103.500, 266.938], ["M9", 103.500, 273.688], ["M9", 121.500, 11.432], ["M9", 121.500, 18.182], ["M9", 121.500, 24.932], ["M9", 127.500, 11.432], ["M9", 127.500, 18.182], ["M9", 127.500, 24.932], ["M9", 133.500, 11.432], ["M9", 133.500, 18.182], ["M9", 133.500, 24.932], ["M9", 121.500, 82.505], ["M9", 121.500, 89.255], ["M9", 121.500, 96.005], ["M9", 127.500, 82.505], ["M9", 127.500, 89.255], ["M9", 127.500, 96.005], ["M9", 133.500, 82.505], ["M9", 133.500, 89.255], ["M9", 133.500, 96.005], ["M9", 121.500, 153.578], ["M9", 121.500, 160.328], ["M9", 121.500, 167.078], ["M9", 127.500, 153.578], ["M9", 127.500, 160.328], ["M9", 127.500, 167.078], ["M9", 133.500, 153.578], ["M9", 133.500, 160.328], ["M9", 133.500, 167.078], ["M9", 121.500, 224.651], ["M9", 121.500, 231.401], ["M9", 121.500, 238.151], ["M9", 127.500, 224.651], ["M9", 127.500, 231.401], ["M9", 127.500, 238.151], ["M9", 133.500, 224.651], ["M9", 133.500, 231.401], ["M9", 133.500, 238.151], ["M9", 157.500, 46.969], ["M9", 157.500, 53.719], ["M9", 157.500, 60.469], ["M9", 163.500, 46.969], ["M9", 163.500, 53.719], ["M9", 163.500, 60.469], ["M9", 169.500, 46.969], ["M9", 169.500, 53.719], ["M9", 169.500, 60.469], ["M9", 157.500, 118.042], ["M9", 157.500, 124.792], ["M9", 157.500, 131.542], ["M9", 163.500, 118.042], ["M9", 163.500, 124.792], ["M9", 163.500, 131.542], ["M9", 169.500, 118.042], ["M9", 169.500, 124.792], ["M9", 169.500, 131.542], ["M9", 157.500, 189.115], ["M9", 157.500, 195.865], ["M9", 157.500, 202.615], ["M9", 163.500, 189.115], ["M9", 163.500, 195.865], ["M9", 163.500, 202.615], ["M9", 169.500, 189.115], ["M9", 169.500, 195.865], ["M9", 169.500, 202.615], ["M9", 157.500, 260.188], ["M9", 157.500, 266.938], ["M9", 157.500, 273.688], ["M9", 163.500, 260.188], ["M9", 163.500, 266.938], ["M9", 163.500, 273.688], ["M9", 169.500, 260.188], ["M9", 169.500, 266.938], ["M9", 169.500, 273.688], ["M9", 193.500, 11.432], ["M9", 193.500, 18.182], ["M9", 193.500, 24.932], ["M9", 199.500, 11.432], ["M9", 199.500, 18.182], ["M9", 199.500, 24.932], ["M9", 205.500, 11.432], ["M9", 205.500, 18.182], ["M9", 205.500, 24.932], ["M9", 193.500, 82.505], ["M9", 193.500, 89.255], ["M9", 193.500, 96.005], ["M9", 199.500, 82.505], ["M9", 199.500, 89.255], ["M9", 199.500, 96.005], ["M9", 205.500, 82.505], ["M9", 205.500, 89.255], ["M9", 205.500, 96.005], ["M9", 193.500, 153.578], ["M9", 193.500, 160.328], ["M9", 193.500, 167.078], ["M9", 199.500, 153.578], ["M9", 199.500, 160.328], ["M9", 199.500, 167.078], ["M9", 205.500, 153.578], ["M9", 205.500, 160.328], ["M9", 205.500, 167.078], ["M9", 193.500, 224.651], ["M9", 193.500, 231.401], ["M9", 193.500, 238.151], ["M9", 199.500, 224.651], ["M9", 199.500, 231.401], ["M9", 199.500, 238.151], ["M9", 205.500, 224.651], ["M9", 205.500, 231.401], ["M9", 205.500, 238.151], ["M9", 229.500, 46.969], ["M9", 229.500, 53.719], ["M9", 229.500, 60.469], ["M9", 235.500, 46.969], ["M9", 235.500, 53.719], ["M9", 235.500, 60.469], ["M9", 241.500, 46.969], ["M9", 241.500, 53.719], ["M9", 241.500, 60.469], ["M9", 229.500, 118.042], ["M9", 229.500, 124.792], ["M9", 229.500, 131.542], ["M9", 235.500, 118.042], ["M9", 235.500, 124.792], ["M9", 235.500, 131.542], ["M9", 241.500, 118.042], ["M9", 241.500, 124.792], ["M9", 241.500, 131.542], ["M9", 229.500, 189.115], ["M9", 229.500, 195.865], ["M9", 229.500, 202.615], ["M9", 235.500, 189.115], ["M9", 235.500, 195.865], ["M9", 235.500, 202.615], ["M9", 241.500, 189.115], ["M9", 241.500, 195.865], ["M9", 241.500, 202.615], ["M9", 229.500, 260.188], ["M9", 229.500, 266.938], ["M9", 229.500, 273.688], ["M9", 235.500, 260.188], ["M9", 235.500, 266.938], ["M9", 235.500, 273.688], ["M9", 241.500, 260.188], ["M9", 241.500, 266.938], ["M9", 241.500, 273.688], ["M9", 265.500, 11.432], ["M9", 265.500, 18.182], ["M9", 265.500, 24.932], ["M9", 271.500, 11.432], ["M9", 271.500, 18.182], ["M9", 271.500, 24.932], ["M9", 277.500, 11.432], ["M9", 277.500, 18.182], ["M9", 277.500, 24.932], ["M9", 265.500, 82.505], ["M9", 265.500, 89.255], ["M9", 265.500, 96.005], ["M9", 271.500, 82.505], ["M9", 271.500, 89.255], ["M9", 271.500, 96.005], ["M9", 277.500, 82.505], ["M9", 277.500, 89.255], ["M9", 277.500, 96.005], ["M9", 265.500, 153.578], ["M9", 265.500, 160.328], ["M9", 265.500, 167.078], ["M9", 271.500, 153.578], ["M9", 271.500, 160.328], ["M9", 271.500, 167.078], ["M9", 277.500, 153.578], ["M9", 277.500, 160.328], ["M9", 277.500, 167.078], ["M9", 265.500, 224.651], ["M9", 265.500, 231.401], ["M9", 265.500, 238.151], ["M9", 271.500, 224.651], ["M9", 271.500, 231.401], ["M9", 271.500, 238.151], ["M9", 277.500, 224.651], ["M9", 277.500, 231.401], ["M9", 277.500, 238.151]]
