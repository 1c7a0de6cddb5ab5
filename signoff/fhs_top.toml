include = "signoff/fhs_top.limits.toml"
design = "designs/fhs_top.json"

[files]
synth = "build/fhs_top/synth.v"
def = "build/fhs_top/final.def"
gds = "build/fhs_top/final.gds"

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
[[macro]]
name = "fhs_slice"
lef = "build/fhs_slice/fhs_slice.lef"
gds = "build/fhs_slice/final.gds"
lib = { slow = "build/fhs_slice/fhs_slice_slow.lib", typical = "build/fhs_slice/fhs_slice_typical.lib", fast = "build/fhs_slice/fhs_slice_fast.lib" }

[[macro]]
name = "fhs_gather"
lef = "build/fhs_gather/fhs_gather.lef"
gds = "build/fhs_gather/final.gds"
lib = { slow = "build/fhs_gather/fhs_gather_slow.lib", typical = "build/fhs_gather/fhs_gather_typical.lib", fast = "build/fhs_gather/fhs_gather_fast.lib" }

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
from = ["u_gather.spare_out"]
reason = "gather ties its spare outputs low in A0, so STATUS[2:1] reads constants; the A1 sticky bit that drives bit 0 is a core-domain flop of gather"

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

# SUPPLY
# One bump array at 35.54 um with VDD and VSS alternating, its columns on
# the centre lines of the slice columns and of gather, three feed points
# along the M9 straps of the bump's net under each 18 um footprint. The
# sources below are generated: the power grid script writes them from the
# die, and make bump-sources copies them here.
[power]
mode = "func"

[power.sources]
VDD = [["M9", 34.500, 11.432], ["M9", 34.500, 18.182], ["M9", 34.500, 24.932], ["M9", 40.500, 11.432], ["M9", 40.500, 18.182], ["M9", 40.500, 24.932], ["M9", 46.500, 11.432], ["M9", 46.500, 18.182], ["M9", 46.500, 24.932], ["M9", 34.500, 82.505], ["M9", 34.500, 89.255], ["M9", 34.500, 96.005], ["M9", 40.500, 82.505], ["M9", 40.500, 89.255], ["M9", 40.500, 96.005], ["M9", 46.500, 82.505], ["M9", 46.500, 89.255], ["M9", 46.500, 96.005], ["M9", 34.500, 153.578], ["M9", 34.500, 160.328], ["M9", 34.500, 167.078], ["M9", 40.500, 153.578], ["M9", 40.500, 160.328], ["M9", 40.500, 167.078], ["M9", 46.500, 153.578], ["M9", 46.500, 160.328], ["M9", 46.500, 167.078], ["M9", 34.500, 224.651], ["M9", 34.500, 231.401], ["M9", 34.500, 238.151], ["M9", 40.500, 224.651], ["M9", 40.500, 231.401], ["M9", 40.500, 238.151], ["M9", 46.500, 224.651], ["M9", 46.500, 231.401], ["M9", 46.500, 238.151], ["M9", 70.500, 46.969], ["M9", 70.500, 53.719], ["M9", 70.500, 60.469], ["M9", 76.500, 46.969], ["M9", 76.500, 53.719], ["M9", 76.500, 60.469], ["M9", 82.500, 46.969], ["M9", 82.500, 53.719], ["M9", 82.500, 60.469], ["M9", 70.500, 118.042], ["M9", 70.500, 124.792], ["M9", 70.500, 131.542], ["M9", 76.500, 118.042], ["M9", 76.500, 124.792], ["M9", 76.500, 131.542], ["M9", 82.500, 118.042], ["M9", 82.500, 124.792], ["M9", 82.500, 131.542], ["M9", 70.500, 189.115], ["M9", 70.500, 195.865], ["M9", 70.500, 202.615], ["M9", 76.500, 189.115], ["M9", 76.500, 195.865], ["M9", 76.500, 202.615], ["M9", 82.500, 189.115], ["M9", 82.500, 195.865], ["M9", 82.500, 202.615], ["M9", 70.500, 260.188], ["M9", 70.500, 266.938], ["M9", 70.500, 273.688], ["M9", 76.500, 260.188], ["M9", 76.500, 266.938], ["M9", 76.500, 273.688], ["M9", 82.500, 260.188], ["M9", 82.500, 266.938], ["M9", 82.500, 273.688], ["M9", 106.500, 11.432], ["M9", 106.500, 18.182], ["M9", 106.500, 24.932], ["M9", 112.500, 11.432], ["M9", 112.500, 18.182], ["M9", 112.500, 24.932], ["M9", 118.500, 11.432], ["M9", 118.500, 18.182], ["M9", 118.500, 24.932], ["M9", 106.500, 82.505], ["M9", 106.500, 89.255], ["M9", 106.500, 96.005], ["M9", 112.500, 82.505], ["M9", 112.500, 89.255], ["M9", 112.500, 96.005], ["M9", 118.500, 82.505], ["M9", 118.500, 89.255], ["M9", 118.500, 96.005], ["M9", 106.500, 153.578], ["M9", 106.500, 160.328], ["M9", 106.500, 167.078], ["M9", 112.500, 153.578], ["M9", 112.500, 160.328], ["M9", 112.500, 167.078], ["M9", 118.500, 153.578], ["M9", 118.500, 160.328], ["M9", 118.500, 167.078], ["M9", 106.500, 224.651], ["M9", 106.500, 231.401], ["M9", 106.500, 238.151], ["M9", 112.500, 224.651], ["M9", 112.500, 231.401], ["M9", 112.500, 238.151], ["M9", 118.500, 224.651], ["M9", 118.500, 231.401], ["M9", 118.500, 238.151], ["M9", 142.500, 46.969], ["M9", 142.500, 53.719], ["M9", 142.500, 60.469], ["M9", 148.500, 46.969], ["M9", 148.500, 53.719], ["M9", 148.500, 60.469], ["M9", 154.500, 46.969], ["M9", 154.500, 53.719], ["M9", 154.500, 60.469], ["M9", 142.500, 118.042], ["M9", 142.500, 124.792], ["M9", 142.500, 131.542], ["M9", 148.500, 118.042], ["M9", 148.500, 124.792], ["M9", 148.500, 131.542], ["M9", 154.500, 118.042], ["M9", 154.500, 124.792], ["M9", 154.500, 131.542], ["M9", 142.500, 189.115], ["M9", 142.500, 195.865], ["M9", 142.500, 202.615], ["M9", 148.500, 189.115], ["M9", 148.500, 195.865], ["M9", 148.500, 202.615], ["M9", 154.500, 189.115], ["M9", 154.500, 195.865], ["M9", 154.500, 202.615], ["M9", 142.500, 260.188], ["M9", 142.500, 266.938], ["M9", 142.500, 273.688], ["M9", 148.500, 260.188], ["M9", 148.500, 266.938], ["M9", 148.500, 273.688], ["M9", 154.500, 260.188], ["M9", 154.500, 266.938], ["M9", 154.500, 273.688], ["M9", 178.500, 11.432], ["M9", 178.500, 18.182], ["M9", 178.500, 24.932], ["M9", 184.500, 11.432], ["M9", 184.500, 18.182], ["M9", 184.500, 24.932], ["M9", 190.500, 11.432], ["M9", 190.500, 18.182], ["M9", 190.500, 24.932], ["M9", 178.500, 82.505], ["M9", 178.500, 89.255], ["M9", 178.500, 96.005], ["M9", 184.500, 82.505], ["M9", 184.500, 89.255], ["M9", 184.500, 96.005], ["M9", 190.500, 82.505], ["M9", 190.500, 89.255], ["M9", 190.500, 96.005], ["M9", 178.500, 153.578], ["M9", 178.500, 160.328], ["M9", 178.500, 167.078], ["M9", 184.500, 153.578], ["M9", 184.500, 160.328], ["M9", 184.500, 167.078], ["M9", 190.500, 153.578], ["M9", 190.500, 160.328], ["M9", 190.500, 167.078], ["M9", 178.500, 224.651], ["M9", 178.500, 231.401], ["M9", 178.500, 238.151], ["M9", 184.500, 224.651], ["M9", 184.500, 231.401], ["M9", 184.500, 238.151], ["M9", 190.500, 224.651], ["M9", 190.500, 231.401], ["M9", 190.500, 238.151], ["M9", 214.500, 46.969], ["M9", 214.500, 53.719], ["M9", 214.500, 60.469], ["M9", 220.500, 46.969], ["M9", 220.500, 53.719], ["M9", 220.500, 60.469], ["M9", 226.500, 46.969], ["M9", 226.500, 53.719], ["M9", 226.500, 60.469], ["M9", 214.500, 118.042], ["M9", 214.500, 124.792], ["M9", 214.500, 131.542], ["M9", 220.500, 118.042], ["M9", 220.500, 124.792], ["M9", 220.500, 131.542], ["M9", 226.500, 118.042], ["M9", 226.500, 124.792], ["M9", 226.500, 131.542], ["M9", 214.500, 189.115], ["M9", 214.500, 195.865], ["M9", 214.500, 202.615], ["M9", 220.500, 189.115], ["M9", 220.500, 195.865], ["M9", 220.500, 202.615], ["M9", 226.500, 189.115], ["M9", 226.500, 195.865], ["M9", 226.500, 202.615], ["M9", 214.500, 260.188], ["M9", 214.500, 266.938], ["M9", 214.500, 273.688], ["M9", 220.500, 260.188], ["M9", 220.500, 266.938], ["M9", 220.500, 273.688], ["M9", 226.500, 260.188], ["M9", 226.500, 266.938], ["M9", 226.500, 273.688], ["M9", 250.500, 11.432], ["M9", 250.500, 18.182], ["M9", 250.500, 24.932], ["M9", 256.500, 11.432], ["M9", 256.500, 18.182], ["M9", 256.500, 24.932], ["M9", 262.500, 11.432], ["M9", 262.500, 18.182], ["M9", 262.500, 24.932], ["M9", 250.500, 82.505], ["M9", 250.500, 89.255], ["M9", 250.500, 96.005], ["M9", 256.500, 82.505], ["M9", 256.500, 89.255], ["M9", 256.500, 96.005], ["M9", 262.500, 82.505], ["M9", 262.500, 89.255], ["M9", 262.500, 96.005], ["M9", 250.500, 153.578], ["M9", 250.500, 160.328], ["M9", 250.500, 167.078], ["M9", 256.500, 153.578], ["M9", 256.500, 160.328], ["M9", 256.500, 167.078], ["M9", 262.500, 153.578], ["M9", 262.500, 160.328], ["M9", 262.500, 167.078], ["M9", 250.500, 224.651], ["M9", 250.500, 231.401], ["M9", 250.500, 238.151], ["M9", 256.500, 224.651], ["M9", 256.500, 231.401], ["M9", 256.500, 238.151], ["M9", 262.500, 224.651], ["M9", 262.500, 231.401], ["M9", 262.500, 238.151], ["M9", 286.500, 46.969], ["M9", 286.500, 53.719], ["M9", 286.500, 60.469], ["M9", 292.500, 46.969], ["M9", 292.500, 53.719], ["M9", 292.500, 60.469], ["M9", 298.500, 46.969], ["M9", 298.500, 53.719], ["M9", 298.500, 60.469], ["M9", 286.500, 118.042], ["M9", 286.500, 124.792], ["M9", 286.500, 131.542], ["M9", 292.500, 118.042], ["M9", 292.500, 124.792], ["M9", 292.500, 131.542], ["M9", 298.500, 118.042], ["M9", 298.500, 124.792], ["M9", 298.500, 131.542], ["M9", 286.500, 189.115], ["M9", 286.500, 195.865], ["M9", 286.500, 202.615], ["M9", 292.500, 189.115], ["M9", 292.500, 195.865], ["M9", 292.500, 202.615], ["M9", 298.500, 189.115], ["M9", 298.500, 195.865], ["M9", 298.500, 202.615], ["M9", 286.500, 260.188], ["M9", 286.500, 266.938], ["M9", 286.500, 273.688], ["M9", 292.500, 260.188], ["M9", 292.500, 266.938], ["M9", 292.500, 273.688], ["M9", 298.500, 260.188], ["M9", 298.500, 266.938], ["M9", 298.500, 273.688]]
VSS = [["M9", 37.500, 46.969], ["M9", 37.500, 53.719], ["M9", 37.500, 60.469], ["M9", 43.500, 46.969], ["M9", 43.500, 53.719], ["M9", 43.500, 60.469], ["M9", 49.500, 46.969], ["M9", 49.500, 53.719], ["M9", 49.500, 60.469], ["M9", 37.500, 118.042], ["M9", 37.500, 124.792], ["M9", 37.500, 131.542], ["M9", 43.500, 118.042], ["M9", 43.500, 124.792], ["M9", 43.500, 131.542], ["M9", 49.500, 118.042], ["M9", 49.500, 124.792], ["M9", 49.500, 131.542], ["M9", 37.500, 189.115], ["M9", 37.500, 195.865], ["M9", 37.500, 202.615], ["M9", 43.500, 189.115], ["M9", 43.500, 195.865], ["M9", 43.500, 202.615], ["M9", 49.500, 189.115], ["M9", 49.500, 195.865], ["M9", 49.500, 202.615], ["M9", 37.500, 260.188], ["M9", 37.500, 266.938], ["M9", 37.500, 273.688], ["M9", 43.500, 260.188], ["M9", 43.500, 266.938], ["M9", 43.500, 273.688], ["M9", 49.500, 260.188], ["M9", 49.500, 266.938], ["M9", 49.500, 273.688], ["M9", 73.500, 11.432], ["M9", 73.500, 18.182], ["M9", 73.500, 24.932], ["M9", 79.500, 11.432], ["M9", 79.500, 18.182], ["M9", 79.500, 24.932], ["M9", 85.500, 11.432], ["M9", 85.500, 18.182], ["M9", 85.500, 24.932], ["M9", 73.500, 82.505], ["M9", 73.500, 89.255], ["M9", 73.500, 96.005], ["M9", 79.500, 82.505], ["M9", 79.500, 89.255], ["M9", 79.500, 96.005], ["M9", 85.500, 82.505], ["M9", 85.500, 89.255], ["M9", 85.500, 96.005], ["M9", 73.500, 153.578], ["M9", 73.500, 160.328], ["M9", 73.500, 167.078], ["M9", 79.500, 153.578], ["M9", 79.500, 160.328], ["M9", 79.500, 167.078], ["M9", 85.500, 153.578], ["M9", 85.500, 160.328], ["M9", 85.500, 167.078], ["M9", 73.500, 224.651], ["M9", 73.500, 231.401], ["M9", 73.500, 238.151], ["M9", 79.500, 224.651], ["M9", 79.500, 231.401], ["M9", 79.500, 238.151], ["M9", 85.500, 224.651], ["M9", 85.500, 231.401], ["M9", 85.500, 238.151], ["M9", 109.500, 46.969], ["M9", 109.500, 53.719], ["M9", 109.500, 60.469], ["M9", 115.500, 46.969], ["M9", 115.500, 53.719], ["M9", 115.500, 60.469], ["M9", 121.500, 46.969], ["M9", 121.500, 53.719], ["M9", 121.500, 60.469], ["M9", 109.500, 118.042], ["M9", 109.500, 124.792], ["M9", 109.500, 131.542], ["M9", 115.500, 118.042], ["M9", 115.500, 124.792], ["M9", 115.500, 131.542], ["M9", 121.500, 118.042], ["M9", 121.500, 124.792], ["M9", 121.500, 131.542], ["M9", 109.500, 189.115], ["M9", 109.500, 195.865], ["M9", 109.500, 202.615], ["M9", 115.500, 189.115], ["M9", 115.500, 195.865], ["M9", 115.500, 202.615], ["M9", 121.500, 189.115], ["M9", 121.500, 195.865], ["M9", 121.500, 202.615], ["M9", 109.500, 260.188], ["M9", 109.500, 266.938], ["M9", 109.500, 273.688], ["M9", 115.500, 260.188], ["M9", 115.500, 266.938], ["M9", 115.500, 273.688], ["M9", 121.500, 260.188], ["M9", 121.500, 266.938], ["M9", 121.500, 273.688], ["M9", 139.500, 11.432], ["M9", 139.500, 18.182], ["M9", 139.500, 24.932], ["M9", 145.500, 11.432], ["M9", 145.500, 18.182], ["M9", 145.500, 24.932], ["M9", 151.500, 11.432], ["M9", 151.500, 18.182], ["M9", 151.500, 24.932], ["M9", 139.500, 82.505], ["M9", 139.500, 89.255], ["M9", 139.500, 96.005], ["M9", 145.500, 82.505], ["M9", 145.500, 89.255], ["M9", 145.500, 96.005], ["M9", 151.500, 82.505], ["M9", 151.500, 89.255], ["M9", 151.500, 96.005], ["M9", 139.500, 153.578], ["M9", 139.500, 160.328], ["M9", 139.500, 167.078], ["M9", 145.500, 153.578], ["M9", 145.500, 160.328], ["M9", 145.500, 167.078], ["M9", 151.500, 153.578], ["M9", 151.500, 160.328], ["M9", 151.500, 167.078], ["M9", 139.500, 224.651], ["M9", 139.500, 231.401], ["M9", 139.500, 238.151], ["M9", 145.500, 224.651], ["M9", 145.500, 231.401], ["M9", 145.500, 238.151], ["M9", 151.500, 224.651], ["M9", 151.500, 231.401], ["M9", 151.500, 238.151], ["M9", 175.500, 46.969], ["M9", 175.500, 53.719], ["M9", 175.500, 60.469], ["M9", 181.500, 46.969], ["M9", 181.500, 53.719], ["M9", 181.500, 60.469], ["M9", 187.500, 46.969], ["M9", 187.500, 53.719], ["M9", 187.500, 60.469], ["M9", 175.500, 118.042], ["M9", 175.500, 124.792], ["M9", 175.500, 131.542], ["M9", 181.500, 118.042], ["M9", 181.500, 124.792], ["M9", 181.500, 131.542], ["M9", 187.500, 118.042], ["M9", 187.500, 124.792], ["M9", 187.500, 131.542], ["M9", 175.500, 189.115], ["M9", 175.500, 195.865], ["M9", 175.500, 202.615], ["M9", 181.500, 189.115], ["M9", 181.500, 195.865], ["M9", 181.500, 202.615], ["M9", 187.500, 189.115], ["M9", 187.500, 195.865], ["M9", 187.500, 202.615], ["M9", 175.500, 260.188], ["M9", 175.500, 266.938], ["M9", 175.500, 273.688], ["M9", 181.500, 260.188], ["M9", 181.500, 266.938], ["M9", 181.500, 273.688], ["M9", 187.500, 260.188], ["M9", 187.500, 266.938], ["M9", 187.500, 273.688], ["M9", 211.500, 11.432], ["M9", 211.500, 18.182], ["M9", 211.500, 24.932], ["M9", 217.500, 11.432], ["M9", 217.500, 18.182], ["M9", 217.500, 24.932], ["M9", 223.500, 11.432], ["M9", 223.500, 18.182], ["M9", 223.500, 24.932], ["M9", 211.500, 82.505], ["M9", 211.500, 89.255], ["M9", 211.500, 96.005], ["M9", 217.500, 82.505], ["M9", 217.500, 89.255], ["M9", 217.500, 96.005], ["M9", 223.500, 82.505], ["M9", 223.500, 89.255], ["M9", 223.500, 96.005], ["M9", 211.500, 153.578], ["M9", 211.500, 160.328], ["M9", 211.500, 167.078], ["M9", 217.500, 153.578], ["M9", 217.500, 160.328], ["M9", 217.500, 167.078], ["M9", 223.500, 153.578], ["M9", 223.500, 160.328], ["M9", 223.500, 167.078], ["M9", 211.500, 224.651], ["M9", 211.500, 231.401], ["M9", 211.500, 238.151], ["M9", 217.500, 224.651], ["M9", 217.500, 231.401], ["M9", 217.500, 238.151], ["M9", 223.500, 224.651], ["M9", 223.500, 231.401], ["M9", 223.500, 238.151], ["M9", 247.500, 46.969], ["M9", 247.500, 53.719], ["M9", 247.500, 60.469], ["M9", 253.500, 46.969], ["M9", 253.500, 53.719], ["M9", 253.500, 60.469], ["M9", 259.500, 46.969], ["M9", 259.500, 53.719], ["M9", 259.500, 60.469], ["M9", 247.500, 118.042], ["M9", 247.500, 124.792], ["M9", 247.500, 131.542], ["M9", 253.500, 118.042], ["M9", 253.500, 124.792], ["M9", 253.500, 131.542], ["M9", 259.500, 118.042], ["M9", 259.500, 124.792], ["M9", 259.500, 131.542], ["M9", 247.500, 189.115], ["M9", 247.500, 195.865], ["M9", 247.500, 202.615], ["M9", 253.500, 189.115], ["M9", 253.500, 195.865], ["M9", 253.500, 202.615], ["M9", 259.500, 189.115], ["M9", 259.500, 195.865], ["M9", 259.500, 202.615], ["M9", 247.500, 260.188], ["M9", 247.500, 266.938], ["M9", 247.500, 273.688], ["M9", 253.500, 260.188], ["M9", 253.500, 266.938], ["M9", 253.500, 273.688], ["M9", 259.500, 260.188], ["M9", 259.500, 266.938], ["M9", 259.500, 273.688], ["M9", 283.500, 11.432], ["M9", 283.500, 18.182], ["M9", 283.500, 24.932], ["M9", 289.500, 11.432], ["M9", 289.500, 18.182], ["M9", 289.500, 24.932], ["M9", 295.500, 11.432], ["M9", 295.500, 18.182], ["M9", 295.500, 24.932], ["M9", 283.500, 82.505], ["M9", 283.500, 89.255], ["M9", 283.500, 96.005], ["M9", 289.500, 82.505], ["M9", 289.500, 89.255], ["M9", 289.500, 96.005], ["M9", 295.500, 82.505], ["M9", 295.500, 89.255], ["M9", 295.500, 96.005], ["M9", 283.500, 153.578], ["M9", 283.500, 160.328], ["M9", 283.500, 167.078], ["M9", 289.500, 153.578], ["M9", 289.500, 160.328], ["M9", 289.500, 167.078], ["M9", 295.500, 153.578], ["M9", 295.500, 160.328], ["M9", 295.500, 167.078], ["M9", 283.500, 224.651], ["M9", 283.500, 231.401], ["M9", 283.500, 238.151], ["M9", 289.500, 224.651], ["M9", 289.500, 231.401], ["M9", 289.500, 238.151], ["M9", 295.500, 224.651], ["M9", 295.500, 231.401], ["M9", 295.500, 238.151]]
