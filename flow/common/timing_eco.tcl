# TIMING ECO ON THE ROUTED DATABASE
# Runs on the detailed route, before fill, in a session of the slow corner
# alone: with both corners loaded, a scan input that missed by 1.9 ps in the
# final report read as met. The routed layout is extracted as the final report and sign-off
# extract it and timed in the functional mode. Where setup misses, the
# failing paths are mended by cell sizing and threshold swaps alone: the
# other cells are locked while the changed ones are legalized, only the nets
# of changed cells lose their wires, and the router routes those again.
# Without a miss the database is left as it is. Hold is read by the final
# report, one corner a session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# PARASITICS
set ::eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
proc eco_extract {} {
  source $::env(LAYER_PARASITICS_FILE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  read_spef $::eco_spef
  # propagated before the constraints are read, as in the final report, so
  # that the port budgets take their reference at the routed mean arrival
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

proc eco_slack {} {
  sta::worst_slack -max
}

# A level may time more than its own netlist while it repairs:
# ECO_REPAIR_TCL then defines eco_before_repair, called once the routed
# layout is extracted, and eco_after_repair, which undoes it before the
# changed cells are legalized.
if { [info exists ::env(ECO_REPAIR_TCL)] } {
  source $::env(ECO_REPAIR_TCL)
} else {
  proc eco_before_repair {} {}
  proc eco_after_repair {} {}
}

eco_extract
eco_before_repair
# The final report, which extracts the final DEF after fill, read -1.7 ps on
# a scan input that read +10.0 ps here; the difference is not traced yet. So
# paths under ECO_SETUP_MARGIN are mended up to it.
set margin $::env(ECO_SETUP_MARGIN)
set setup [eco_slack]
utl::info FLW 940 [format "routed: setup %.1f ps at the slow corner, before fill" $setup]
if { $setup >= $margin } {
  utl::info FLW 941 "no timing ECO"
  exit
}

# SIZING
# Only cells on failing paths change; every cell keeps its place unless its
# new size needs room.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Registers keep their cells: a faster clock-to-output of a register broke
# hold at the fast corner on the scan path from it to its chain neighbour
# (-2.3 ps), which this session of the slow corner alone does not time.
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend registers $inst
  }
}
repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning -skip_cell_moves -skip_remap -skip_placing_again -verbose
utl::info FLW 945 [format "repaired: setup %.1f ps at the slow corner" [eco_slack]]
foreach inst $registers {
  $inst setDoNotTouch 0
}
eco_after_repair

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
utl::info FLW 942 "timing ECO changed [llength $changed] cells"
if { [llength $changed] == 0 } {
  exit
}

# LEGALIZING
# Locked cells stay where they are; the changed cells find room beside them.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && $inst ni $changed } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Every net of a changed cell is routed again, from new global routes.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && $net ni $nets } {
      lappend nets $net
    }
  }
}
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
utl::info FLW 943 "timing ECO routed [llength $nets] nets again"

eco_extract
utl::info FLW 944 [format "after the ECO: setup %.1f ps at the slow corner" [eco_slack]]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
