create_clock -name clk -period 740.7 [get_ports clk]
# A clock on a data input reaches no register clock pin, so the helper finds
# no mean arrival and gives no reference pin.
create_clock -name tile_clock -period 740.7 [get_ports tw_valid]

source /opt/signoff/sdc.tcl
set tile_reference [at_mean_arrival tile_clock]
set_input_delay {*}$tile_reference -max 300 [get_ports tw_addr*]
