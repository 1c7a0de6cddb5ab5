source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
estimate_parasitics -global_routing

# MACRO POWER
# SRAMs at the specification's powers; a level above the partitions gives
# each hardened partition its power at the workload in PARTITION_POWER_MW.
set macro_power $::env(SRAM_POWER_MW)
if { [info exists ::env(PARTITION_POWER_MW)] } {
  set macro_power [dict merge $macro_power $::env(PARTITION_POWER_MW)]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    foreach corner {slow fast} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr { 1e-3 * [dict get $macro_power $master] }] -corner $corner
    }
  }
}

# LAYER RESISTANCE
# The platform gives its upper layers no resistance, which stops the
# analysis on a grid that uses them; a level with such a grid names the
# script that sets them.
if { [info exists ::env(SUPPLY_LAYER_RC_TCL)] } {
  source $::env(SUPPLY_LAYER_RC_TCL)
}

# DROP FROM THE SUPPLY PINS
# With IR_SOURCES, a file of feed points as the sign-off configuration
# takes them ([power.sources]), each net is fed at those points, each a
# square of IR_SOURCE_SIZE; else from the straps of its top layer.
set voltages {VDD 0.63 VSS 0.0}
set sources {}
if { [info exists ::env(IR_SOURCES)] } {
  set stream [open $::env(IR_SOURCES)]
  set text [read $stream]
  close $stream
  foreach {net volts} $voltages {
    if { ![regexp -line "^$net = (.*)\$" $text -> points] } {
      utl::error FLW 981 "$::env(IR_SOURCES) gives no sources for $net."
    }
    set file_name $::env(LEVEL_BUILD_DIR)/ir_[string tolower $net].vsrc
    set out [open $file_name w]
    set count 0
    foreach {-> x y} [regexp -all -inline {\["[^"]+", *([-0-9.]+), *([-0-9.]+)\]} $points] {
      puts $out "$x, $y, $::env(IR_SOURCE_SIZE), $volts"
      incr count
    }
    close $out
    if { $count == 0 } {
      utl::error FLW 982 "$::env(IR_SOURCES) gives no sources for $net."
    }
    utl::info FLW 983 "$net fed at $count points of $::env(IR_SOURCES)"
    dict set sources $net [list -vsrc $file_name]
  }
}
foreach {net volts} $voltages {
  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  set feed [expr { [dict exists $sources $net] ? [dict get $sources $net] : {-source_type STRAPS} }]
  analyze_power_grid -net $net -corner slow {*}$feed -voltage_file $::env(LEVEL_BUILD_DIR)/ir_[string tolower $net].csv
}
