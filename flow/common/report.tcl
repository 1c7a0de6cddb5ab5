# FINAL TIMING
# The final layout is timed as sign-off times it: in OpenROAD, from the
# final DEF, extracted by OpenRCX with the kit's rules and via resistances,
# and one session a mode and corner, since the SDC picks the register at
# the mean clock arrival of the corner loaded. The router's own timer takes
# the early arrival of an output delay's reference pin for setup where
# OpenROAD takes the late one, which put gather's pixel outputs 36 ps from
# sign-off, and its extraction gives about 8% more capacitance. This script
# runs such a session when FHS_REPORT_SESSION names it.
if { [info exists ::env(FHS_REPORT_SESSION)] } {
  lassign $::env(FHS_REPORT_SESSION) mode corner
  set spef $::env(RESULTS_DIR)/6_final_rcx.spef
  define_corners $corner
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set copy $::env(OBJECTS_DIR)/final_timing/[file tail $file]
    read_liberty -corner $corner [expr { [file exists $copy] ? $copy : $file }]
  }
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
  }
  read_def $::env(RESULTS_DIR)/6_final.def

  if { $mode == "extract" } {
    source $::env(LAYER_PARASITICS_FILE)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
  }

  read_spef -corner $corner $spef
  # at the specification's port budgets, without the flow's margin
  unset -nocomplain ::env(FHS_PORT_MARGIN)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc [expr { $mode == "func" ? $::env(LEVEL_SDC) : $::env(LEVEL_SHIFT_SDC) }]
  set_propagated_clock [all_clocks]

  set prefix [expr { $mode == "func" ? "" : "shift_" }]
  foreach side {setup hold} delay {max min} {
    puts [format "SLACK %s%s %s %.1f %.1f" $prefix $side $corner \
      [sta::worst_slack -$delay] [sta::total_negative_slack -$delay]]
  }
  set delay [expr { $mode == "func" && $corner == "slow" ? "max" : "min" }]
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built [expr { $::env(STAGE_PARASITICS) != "placement" || [string match 4_* $::env(STAGE_DB)] }]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
if { $::env(STAGE_PARASITICS) != "spef" } {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set flavors [dict create L 0 R 0 SL 0]
set scan 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] } {
    dict incr flavors $flavor
  }
  if { [string match SDF* [$master getName]] } {
    incr scan
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
  }
}
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
  }
}
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]

# UNROUTED NETS
# Only once the level is routed: a signal net with a driver and a load and no
# wire.
if { $::env(STAGE_PARASITICS) == "spef" || [string match 5_* [file tail $::env(STAGE_DB)]] } {
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr unrouted
    }
  }
  puts "REPORT unrouted_nets $unrouted"
}

puts [format "REPORT cells %d" $cells]
puts [format "REPORT cell_area_um2 %.1f" $area]
puts [format "REPORT macro_area_um2 %.1f" $macro_area]
puts [format "REPORT core_area_um2 %.1f" $core_area]
puts [format "REPORT utilization_pct %.1f" [expr { 100.0 * ($area + $macro_area) / $core_area }]]
dict for {flavor count} $flavors {
  puts [format "REPORT vt_%s_pct %.1f" $flavor [expr { 100.0 * $count / $cells }]]
}
puts "REPORT scan_flops $scan"
puts "REPORT spare_cells $spares"
# SLACK
if { $::env(STAGE_PARASITICS) == "spef" } {
  proc run_sessions { names } {
    set sessions {}
    foreach name $names {
      set ::env(FHS_REPORT_SESSION) $name
      lappend sessions [open "|openroad -no_splash -threads 1 -exit [info script] 2>@1" r]
    }
    unset ::env(FHS_REPORT_SESSION)
    set texts {}
    foreach session $sessions name $names {
      set text [read $session]
      if { [catch { close $session } message] } {
        puts $text
        utl::error FLW 993 "final timing session '$name' failed: $message"
      }
      lappend texts $text
    }
    return $texts
  }
  # A clock gate whose enable or test enable is held at 1, as in shift mode,
  # passes no rising edge in OpenROAD, which leaves its registers untimed.
  # The gates' clock arcs are read without their condition, from copies.
  file mkdir $::env(OBJECTS_DIR)/final_timing
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      if { [file extension $file] != ".lib" } {
        continue
      }
      set stream [open $file]
      set text [read $stream]
      close $stream
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if { $count > 0 } {
        set stream [open $::env(OBJECTS_DIR)/final_timing/[file tail $file] w]
        puts -nonewline $stream $text
        close $stream
      }
    }
  }

  run_sessions {{extract slow}}

  # Worst figures over the corners, and each corner's own
  set names {}
  foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
      lappend names [list $mode $corner]
    }
  }
  set worst [dict create]
  set paths ""
  foreach text [run_sessions $names] {
    foreach line [split $text \n] {
      if { [regexp {^SLACK (\S+) (\S+) (\S+) (\S+)} $line -> key corner slack total] } {
        puts [format "REPORT %s_wns_%s_ps %.1f" $key $corner $slack]
        if { [dict exists $worst $key] } {
          lassign [dict get $worst $key] slack_before total_before
          set slack [expr { min($slack, $slack_before) }]
          set total [expr { min($total, $total_before) }]
        }
        dict set worst $key [list $slack $total]
      } elseif { ![string match {\[*} $line] } {
        append paths $line \n
      }
    }
  }
  dict for {key figures} $worst {
    lassign $figures slack total
    puts [format "REPORT %s_wns_ps %.1f" $key $slack]
    puts [format "REPORT %s_tns_ps %.1f" $key $total]
  }
  puts $paths
} else {
  puts [format "REPORT setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts [format "REPORT setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts [format "REPORT hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts [format "REPORT hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

  # SHIFT MODE
  # Scan shift paths are cut in the functional SDC, so their hold is read with
  # the shift SDC.
  if { $::clock_tree_built } {
    read_sdc $::env(LEVEL_SHIFT_SDC)
    puts [format "REPORT shift_hold_wns_ps %.1f" [sta::worst_slack -min]]
    puts [format "REPORT shift_hold_tns_ps %.1f" [sta::total_negative_slack -min]]
    puts [format "REPORT shift_setup_wns_ps %.1f" [sta::worst_slack -max]]
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
  }
}
