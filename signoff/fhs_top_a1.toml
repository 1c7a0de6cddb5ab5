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
# script routes.
except = ["a1_*", "u_hub.u_arbiter.u_priority/net51", "spare_hub_low", "spare_hub_SDFHx1_1_scan", "net4087"]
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
VDD = [["M9", 18.000, 12.000], ["M9", 18.000, 18.000], ["M9", 18.000, 24.000], ["M9", 18.000, 48.000], ["M9", 18.000, 54.000], ["M9", 18.000, 60.000], ["M9", 18.000, 84.000], ["M9", 18.000, 90.000], ["M9", 18.000, 96.000], ["M9", 18.000, 120.000], ["M9", 18.000, 126.000], ["M9", 18.000, 132.000], ["M9", 18.000, 156.000], ["M9", 18.000, 162.000], ["M9", 18.000, 168.000], ["M9", 18.000, 192.000], ["M9", 18.000, 198.000], ["M9", 18.000, 204.000], ["M9", 18.000, 228.000], ["M9", 18.000, 234.000], ["M9", 18.000, 240.000], ["M9", 54.000, 12.000], ["M9", 54.000, 18.000], ["M9", 54.000, 24.000], ["M9", 54.000, 48.000], ["M9", 54.000, 54.000], ["M9", 54.000, 60.000], ["M9", 54.000, 84.000], ["M9", 54.000, 90.000], ["M9", 54.000, 96.000], ["M9", 54.000, 120.000], ["M9", 54.000, 126.000], ["M9", 54.000, 132.000], ["M9", 54.000, 156.000], ["M9", 54.000, 162.000], ["M9", 54.000, 168.000], ["M9", 54.000, 192.000], ["M9", 54.000, 198.000], ["M9", 54.000, 204.000], ["M9", 54.000, 228.000], ["M9", 54.000, 234.000], ["M9", 54.000, 240.000], ["M9", 90.000, 12.000], ["M9", 90.000, 18.000], ["M9", 90.000, 24.000], ["M9", 90.000, 48.000], ["M9", 90.000, 54.000], ["M9", 90.000, 60.000], ["M9", 90.000, 84.000], ["M9", 90.000, 90.000], ["M9", 90.000, 96.000], ["M9", 90.000, 120.000], ["M9", 90.000, 126.000], ["M9", 90.000, 132.000], ["M9", 90.000, 156.000], ["M9", 90.000, 162.000], ["M9", 90.000, 168.000], ["M9", 90.000, 192.000], ["M9", 90.000, 198.000], ["M9", 90.000, 204.000], ["M9", 90.000, 228.000], ["M9", 90.000, 234.000], ["M9", 90.000, 240.000], ["M9", 126.000, 12.000], ["M9", 126.000, 18.000], ["M9", 126.000, 24.000], ["M9", 126.000, 48.000], ["M9", 126.000, 54.000], ["M9", 126.000, 60.000], ["M9", 126.000, 84.000], ["M9", 126.000, 90.000], ["M9", 126.000, 96.000], ["M9", 126.000, 120.000], ["M9", 126.000, 126.000], ["M9", 126.000, 132.000], ["M9", 126.000, 156.000], ["M9", 126.000, 162.000], ["M9", 126.000, 168.000], ["M9", 126.000, 192.000], ["M9", 126.000, 198.000], ["M9", 126.000, 204.000], ["M9", 126.000, 228.000], ["M9", 126.000, 234.000], ["M9", 126.000, 240.000], ["M9", 162.000, 12.000], ["M9", 162.000, 18.000], ["M9", 162.000, 24.000], ["M9", 162.000, 48.000], ["M9", 162.000, 54.000], ["M9", 162.000, 60.000], ["M9", 162.000, 84.000], ["M9", 162.000, 90.000], ["M9", 162.000, 96.000], ["M9", 162.000, 120.000], ["M9", 162.000, 126.000], ["M9", 162.000, 132.000], ["M9", 162.000, 156.000], ["M9", 162.000, 162.000], ["M9", 162.000, 168.000], ["M9", 162.000, 192.000], ["M9", 162.000, 198.000], ["M9", 162.000, 204.000], ["M9", 162.000, 228.000], ["M9", 162.000, 234.000], ["M9", 162.000, 240.000], ["M9", 198.000, 12.000], ["M9", 198.000, 18.000], ["M9", 198.000, 24.000], ["M9", 198.000, 48.000], ["M9", 198.000, 54.000], ["M9", 198.000, 60.000], ["M9", 198.000, 84.000], ["M9", 198.000, 90.000], ["M9", 198.000, 96.000], ["M9", 198.000, 120.000], ["M9", 198.000, 126.000], ["M9", 198.000, 132.000], ["M9", 198.000, 156.000], ["M9", 198.000, 162.000], ["M9", 198.000, 168.000], ["M9", 198.000, 192.000], ["M9", 198.000, 198.000], ["M9", 198.000, 204.000], ["M9", 198.000, 228.000], ["M9", 198.000, 234.000], ["M9", 198.000, 240.000], ["M9", 234.000, 12.000], ["M9", 234.000, 18.000], ["M9", 234.000, 24.000], ["M9", 234.000, 48.000], ["M9", 234.000, 54.000], ["M9", 234.000, 60.000], ["M9", 234.000, 84.000], ["M9", 234.000, 90.000], ["M9", 234.000, 96.000], ["M9", 234.000, 120.000], ["M9", 234.000, 126.000], ["M9", 234.000, 132.000], ["M9", 234.000, 156.000], ["M9", 234.000, 162.000], ["M9", 234.000, 168.000], ["M9", 234.000, 192.000], ["M9", 234.000, 198.000], ["M9", 234.000, 204.000], ["M9", 234.000, 228.000], ["M9", 234.000, 234.000], ["M9", 234.000, 240.000], ["M9", 270.000, 12.000], ["M9", 270.000, 18.000], ["M9", 270.000, 24.000], ["M9", 270.000, 48.000], ["M9", 270.000, 54.000], ["M9", 270.000, 60.000], ["M9", 270.000, 84.000], ["M9", 270.000, 90.000], ["M9", 270.000, 96.000], ["M9", 270.000, 120.000], ["M9", 270.000, 126.000], ["M9", 270.000, 132.000], ["M9", 270.000, 156.000], ["M9", 270.000, 162.000], ["M9", 270.000, 168.000], ["M9", 270.000, 192.000], ["M9", 270.000, 198.000], ["M9", 270.000, 204.000], ["M9", 270.000, 228.000], ["M9", 270.000, 234.000], ["M9", 270.000, 240.000], ["M9", 306.000, 12.000], ["M9", 306.000, 18.000], ["M9", 306.000, 24.000], ["M9", 306.000, 48.000], ["M9", 306.000, 54.000], ["M9", 306.000, 60.000], ["M9", 306.000, 84.000], ["M9", 306.000, 90.000], ["M9", 306.000, 96.000], ["M9", 306.000, 120.000], ["M9", 306.000, 126.000], ["M9", 306.000, 132.000], ["M9", 306.000, 156.000], ["M9", 306.000, 162.000], ["M9", 306.000, 168.000], ["M9", 306.000, 192.000], ["M9", 306.000, 198.000], ["M9", 306.000, 204.000], ["M9", 306.000, 228.000], ["M9", 306.000, 234.000], ["M9", 306.000, 240.000]]
VSS = [["M9", 36.000, 30.000], ["M9", 36.000, 36.000], ["M9", 36.000, 42.000], ["M9", 36.000, 66.000], ["M9", 36.000, 72.000], ["M9", 36.000, 78.000], ["M9", 36.000, 102.000], ["M9", 36.000, 108.000], ["M9", 36.000, 114.000], ["M9", 36.000, 138.000], ["M9", 36.000, 144.000], ["M9", 36.000, 150.000], ["M9", 36.000, 174.000], ["M9", 36.000, 180.000], ["M9", 36.000, 186.000], ["M9", 36.000, 210.000], ["M9", 36.000, 216.000], ["M9", 36.000, 222.000], ["M9", 36.000, 246.000], ["M9", 36.000, 252.000], ["M9", 36.000, 258.000], ["M9", 72.000, 30.000], ["M9", 72.000, 36.000], ["M9", 72.000, 42.000], ["M9", 72.000, 66.000], ["M9", 72.000, 72.000], ["M9", 72.000, 78.000], ["M9", 72.000, 102.000], ["M9", 72.000, 108.000], ["M9", 72.000, 114.000], ["M9", 72.000, 138.000], ["M9", 72.000, 144.000], ["M9", 72.000, 150.000], ["M9", 72.000, 174.000], ["M9", 72.000, 180.000], ["M9", 72.000, 186.000], ["M9", 72.000, 210.000], ["M9", 72.000, 216.000], ["M9", 72.000, 222.000], ["M9", 72.000, 246.000], ["M9", 72.000, 252.000], ["M9", 72.000, 258.000], ["M9", 108.000, 30.000], ["M9", 108.000, 36.000], ["M9", 108.000, 42.000], ["M9", 108.000, 66.000], ["M9", 108.000, 72.000], ["M9", 108.000, 78.000], ["M9", 108.000, 102.000], ["M9", 108.000, 108.000], ["M9", 108.000, 114.000], ["M9", 108.000, 138.000], ["M9", 108.000, 144.000], ["M9", 108.000, 150.000], ["M9", 108.000, 174.000], ["M9", 108.000, 180.000], ["M9", 108.000, 186.000], ["M9", 108.000, 210.000], ["M9", 108.000, 216.000], ["M9", 108.000, 222.000], ["M9", 108.000, 246.000], ["M9", 108.000, 252.000], ["M9", 108.000, 258.000], ["M9", 144.000, 30.000], ["M9", 144.000, 36.000], ["M9", 144.000, 42.000], ["M9", 144.000, 66.000], ["M9", 144.000, 72.000], ["M9", 144.000, 78.000], ["M9", 144.000, 102.000], ["M9", 144.000, 108.000], ["M9", 144.000, 114.000], ["M9", 144.000, 138.000], ["M9", 144.000, 144.000], ["M9", 144.000, 150.000], ["M9", 144.000, 174.000], ["M9", 144.000, 180.000], ["M9", 144.000, 186.000], ["M9", 144.000, 210.000], ["M9", 144.000, 216.000], ["M9", 144.000, 222.000], ["M9", 144.000, 246.000], ["M9", 144.000, 252.000], ["M9", 144.000, 258.000], ["M9", 180.000, 30.000], ["M9", 180.000, 36.000], ["M9", 180.000, 42.000], ["M9", 180.000, 66.000], ["M9", 180.000, 72.000], ["M9", 180.000, 78.000], ["M9", 180.000, 102.000], ["M9", 180.000, 108.000], ["M9", 180.000, 114.000], ["M9", 180.000, 138.000], ["M9", 180.000, 144.000], ["M9", 180.000, 150.000], ["M9", 180.000, 174.000], ["M9", 180.000, 180.000], ["M9", 180.000, 186.000], ["M9", 180.000, 210.000], ["M9", 180.000, 216.000], ["M9", 180.000, 222.000], ["M9", 180.000, 246.000], ["M9", 180.000, 252.000], ["M9", 180.000, 258.000], ["M9", 216.000, 30.000], ["M9", 216.000, 36.000], ["M9", 216.000, 42.000], ["M9", 216.000, 66.000], ["M9", 216.000, 72.000], ["M9", 216.000, 78.000], ["M9", 216.000, 102.000], ["M9", 216.000, 108.000], ["M9", 216.000, 114.000], ["M9", 216.000, 138.000], ["M9", 216.000, 144.000], ["M9", 216.000, 150.000], ["M9", 216.000, 174.000], ["M9", 216.000, 180.000], ["M9", 216.000, 186.000], ["M9", 216.000, 210.000], ["M9", 216.000, 216.000], ["M9", 216.000, 222.000], ["M9", 216.000, 246.000], ["M9", 216.000, 252.000], ["M9", 216.000, 258.000], ["M9", 252.000, 30.000], ["M9", 252.000, 36.000], ["M9", 252.000, 42.000], ["M9", 252.000, 66.000], ["M9", 252.000, 72.000], ["M9", 252.000, 78.000], ["M9", 252.000, 102.000], ["M9", 252.000, 108.000], ["M9", 252.000, 114.000], ["M9", 252.000, 138.000], ["M9", 252.000, 144.000], ["M9", 252.000, 150.000], ["M9", 252.000, 174.000], ["M9", 252.000, 180.000], ["M9", 252.000, 186.000], ["M9", 252.000, 210.000], ["M9", 252.000, 216.000], ["M9", 252.000, 222.000], ["M9", 252.000, 246.000], ["M9", 252.000, 252.000], ["M9", 252.000, 258.000], ["M9", 288.000, 30.000], ["M9", 288.000, 36.000], ["M9", 288.000, 42.000], ["M9", 288.000, 66.000], ["M9", 288.000, 72.000], ["M9", 288.000, 78.000], ["M9", 288.000, 102.000], ["M9", 288.000, 108.000], ["M9", 288.000, 114.000], ["M9", 288.000, 138.000], ["M9", 288.000, 144.000], ["M9", 288.000, 150.000], ["M9", 288.000, 174.000], ["M9", 288.000, 180.000], ["M9", 288.000, 186.000], ["M9", 288.000, 210.000], ["M9", 288.000, 216.000], ["M9", 288.000, 222.000], ["M9", 288.000, 246.000], ["M9", 288.000, 252.000], ["M9", 288.000, 258.000]]
