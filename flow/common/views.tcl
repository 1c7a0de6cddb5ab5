# One corner a session: with several loaded, a fast view took the slow
# corner's clock-to-output.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 972 "a timing view takes one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The level's own SDC, read once the parasitics are in, so that its port
# budgets take the routed tree as sign-off does. Its inputs have no driver
# under FHS_TIMING_VIEW.
read_spef -corner $view_corner $::env(RESULTS_DIR)/6_final.spef
# at the specification's port budgets, without the flow's margin
unset -nocomplain ::env(FHS_PORT_MARGIN)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The level above counts its own latency to the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $view_corner $::env(LIB_FILE)
utl::info FLW 971 "timing view of the $view_corner corner written to $::env(LIB_FILE)"
