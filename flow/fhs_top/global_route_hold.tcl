# HOLD AT GLOBAL ROUTE
# Hold is repaired after the tree with placement parasitics, and routing
# moved a few port paths by more than the margin (px1_ready to its credit
# register missed by 14.5 ps). Hold alone is repaired again here with the
# global routes' parasitics, since a full repair at this stage buffered far
# more nets than the rows hold. The SDC is read again after the repair, as
# after the tree, so that the test controls are held once more.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports $::env(TEST_CONTROL_PORTS)]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -global_routing
report_worst_slack -min
