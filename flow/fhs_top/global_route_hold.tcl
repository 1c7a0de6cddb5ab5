# HOLD AT GLOBAL ROUTE
# Hold is repaired after the tree with placement parasitics, and routing
# moved a few port paths by more than the margin (px1_ready to its credit
# register missed by 14.5 ps). Hold alone is repaired again here with the
# global routes' parasitics, since a full repair at this stage buffered far
# more nets than the rows hold. The repair reads the core clock's input
# budgets FHS_GRT_PORT_MARGIN tighter, so that hold buffers on the west
# inputs stop short of the setup that flat timing needs. The SDC is read
# again after the repair, at the plain budgets and, as after the tree, with
# the test controls held once more.
set ::clock_tree_built 1
set ::env(FHS_PORT_MARGIN) $::env(FHS_GRT_PORT_MARGIN)
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports $::env(TEST_CONTROL_PORTS)]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
unset ::env(FHS_PORT_MARGIN)
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -global_routing
report_worst_slack -min
