# CLOCK TREE SETTINGS OF A PARTITION
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_after.tcl
export SRAM_CLOCK_PIN = clk
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export TEST_CONTROL_PORTS = scan_en test_mode

# Skew bounded well under the tree builder's default of a tenth of the
# period, since every ps of it spent on setup comes back as hold buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
export HOLD_SLACK_MARGIN ?= 5
export SETUP_SLACK_MARGIN = 0

# The SRAM inputs need 50 ps of hold at every corner, which takes a few
# buffers on each of them.
export HOLD_BUFFER_PERCENT = 60
