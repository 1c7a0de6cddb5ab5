# CLOCKS
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# TEST CONTROLS
# Functional mode runs with scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fhs_common.sdc]
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# IMPLEMENTATION MARGIN
# Budgets count from the mean clock arrival at the registers. Flat, that
# mean takes in the partitions' registers, which the top alone sees only as
# clock pins, and lies about 12 ps later at the slow corner; the flat
# extraction adds as much again on the west inputs. The layout flow's hold
# repair at global route sets FHS_PORT_MARGIN, so that its buffers leave that
# room on the core clock's input budgets. Sign-off and every other step read
# these constraints without it, at the specification's budgets.
set port_margin [expr {[info exists ::env(FHS_PORT_MARGIN)] ? $::env(FHS_PORT_MARGIN) : 0}]

# TILE WRITES, WEST
set_input_delay {*}$core_clock -max [expr {400 + $port_margin}] [get_ports {tw_valid tw_addr* tw_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {tw_valid tw_addr* tw_data*}]
set_output_delay {*}$core_clock -max 400 [get_ports tw_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tw_ready]

# VECTORS, WEST
set_input_delay {*}$core_clock -max [expr {330 + $port_margin}] [get_ports {vec_valid vec_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {vec_valid vec_data*}]
set_output_delay {*}$core_clock -max 330 [get_ports vec_ready]
set_output_delay {*}$core_clock -min 0 [get_ports vec_ready]

# PIXELS, EAST
set_input_delay {*}$core_clock -max [expr {300 + $port_margin}] [get_ports {px0_ready px1_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {px0_ready px1_ready}]
set_output_delay {*}$core_clock -max 300 [get_ports {px0_valid px0_data* px1_valid px1_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {px0_valid px0_data* px1_valid px1_data*}]

# REGISTER PORT, NORTH
set_input_delay {*}$register_clock -max 2500 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 on reg_clk, each at 40% of its period.
set_input_delay {*}$core_clock -max 296.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 296.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_clock -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_clock -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[8]}]

source [file join [file dirname [info script]] fhs_top.async.sdc]
