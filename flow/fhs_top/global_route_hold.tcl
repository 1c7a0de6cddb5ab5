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
source $::env(FHS_TOP_DIR)/clock_arrival.tcl
set ::clock_tree_built 1
set ::env(FHS_PORT_MARGIN) $::env(FHS_GRT_PORT_MARGIN)
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports $::env(TEST_CONTROL_PORTS)]

# CLOCK WIRES AT THEIR EXTRACTED CAPACITANCE
# The layers' capacitance is fitted to signal nets with neighbours on both
# sides. The clock tree's nets carry the double-spacing rule, which the
# estimate does not see: over the tree's nets it gave 1,630 fF of wire
# where extraction gave 1,220 fF, and read the main tree about 48 ps late
# against the partitions' branch, whose nets have no such rule. The balance
# below and the hold repair read M2 to M7 at FHS_CLOCK_WIRE_CAP_SCALE of
# their capacitance, and the flow's own values are read again after them.
proc fhs_clock_layer_rc {scale} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  set found 0
  foreach layer {M2 M3 M4 M5 M6 M7} {
    if { ![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance] } {
      utl::error FLW 81 "No resistance and capacitance of $layer in the platform's RC file."
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    incr found
  }
  utl::info FLW 82 "$found routing layers at [expr {100.0 * $scale}]% of their capacitance"
}
fhs_clock_layer_rc $::env(FHS_CLOCK_WIRE_CAP_SCALE)
estimate_parasitics -global_routing

# BRANCH AGAINST THE MAIN TREE
# The tree step balanced the partitions' branch against the main tree on
# placement parasitics. On the global routes the two come apart again; a
# delay buffer goes ahead of the earlier side, at the hub for the branch and
# beside the port for the main tree, and is routed before the means are
# read again. A buffer that leaves the two further apart than before (one
# step is about 30 ps at the slow corner) is taken out again.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(FHS_CLOCK_DELAY_BUFFER)]
set sample_pins [fhs_top_sample]
set partition_pins [fhs_partition_clock_pins]
set hub_buffer [$block findInst partition_clock_hub]
set port_buffer [$block findInst partition_clock_port]
if { $hub_buffer == "NULL" || $port_buffer == "NULL" || [llength $partition_pins] != 5 } {
  utl::error FLW 83 "The partitions' clock branch is not as the tree step left it."
}
proc fhs_branch_difference {} {
  upvar sample_pins sample_pins partition_pins partition_pins
  estimate_parasitics -global_routing
  set top [fhs_mean_arrival $sample_pins]
  set partitions [fhs_partition_arrival $partition_pins {fhs_slice fhs_gather}]
  return [list $top $partitions]
}
# Moves the input pins of NET, but those of the instances in KEEP, to the
# output of a new delay buffer NAME beside the instance NEAR
proc fhs_delay_ahead {name net near keep} {
  upvar delay_master delay_master
  set location [$near getLocation]
  set delay [fhs_buffer $delay_master $name $net \
    [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && $inst != $delay && $inst ni $keep } {
      $iterm disconnect
      $iterm connect [fhs_output_net $delay]
    }
  }
  return $delay
}
# Takes the delay buffer out and gives its loads back to its input net
proc fhs_delay_remove {delay} {
  set input [[$delay findITerm A] getNet]
  set output [fhs_output_net $delay]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $delay } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}
lassign [fhs_branch_difference] top partitions
utl::info FLW 84 [format "global routes: top registers %.1f ps, partition registers %.1f ps" $top $partitions]
set added 0
for {set step 0} {$step < 8} {incr step} {
  set difference [expr {$top - $partitions}]
  if { abs($difference) < 10.0 } {
    break
  }
  global_route -start_incremental
  if { $difference > 0 } {
    set delay [fhs_delay_ahead partition_clock_late_$step [[$hub_buffer findITerm A] getNet] $hub_buffer {}]
  } else {
    set delay [fhs_delay_ahead register_clock_late_$step [[$block findBTerm clk] getNet] $port_buffer [list $port_buffer]]
  }
  detailed_placement
  global_route -end_incremental
  lassign [fhs_branch_difference] top partitions
  if { abs($top - $partitions) >= abs($difference) } {
    utl::info FLW 86 [format "a delay buffer leaves top registers %.1f ps, partition registers %.1f ps; taken out" $top $partitions]
    global_route -start_incremental
    fhs_delay_remove $delay
    detailed_placement
    global_route -end_incremental
    lassign [fhs_branch_difference] top partitions
    break
  }
  incr added
}
utl::info FLW 85 [format "global routes after %d delay buffers: top registers %.1f ps, partition registers %.1f ps" $added $top $partitions]

# HOLD REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
# The first global route may leave a few edges short (GLOBAL_ROUTE_ARGS);
# the detailed route that follows is held to no violation.
global_route -end_incremental
source $::env(LAYER_PARASITICS_FILE)
# The priority tie and the inverter behind it, held since the tree
# (cts_after.tcl), are free again for the scripts on the routed database.
set tie [get_cells -hierarchical *u_priority*]
set tie_net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
unset_dont_touch $tie
unset_dont_touch [get_cells -of_objects [get_pins -of_objects $tie_net -filter "direction == input"]]
unset ::env(FHS_PORT_MARGIN)
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -global_routing
report_worst_slack -min
