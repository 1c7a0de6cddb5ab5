# CLOCK ARRIVAL ACROSS THE LEVELS
# Procedures that the clock tree step (cts_after.tcl) and the hold repair
# at global route (global_route_hold.tcl) share to compare the top's
# registers with the partitions' registers behind their clock pins.

# INSERTION DELAY INSIDE THE PARTITIONS
# From each view's clock tree path arcs: the middle of the least and the
# greatest delay at the smallest input slew, rising.
proc fhs_internal_insertion {master} {
  global fhs_insertion
  if { [info exists fhs_insertion($master)] } {
    return $fhs_insertion($master)
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] != "${master}_slow.lib" } {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind" $text $start]
      if { $start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> first] } {
        utl::error FLW 80 "No $kind arc of clk in [file tail $lib]."
      }
      lappend values $first
    }
    set fhs_insertion($master) [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    return $fhs_insertion($master)
  }
  utl::error FLW 71 "No slow view of $master among the libraries."
}

# The crossbar's merge registers take the slices' returns; their clock
# gates hang on the partitions' branch (cts_after.tcl).
proc fhs_merge_register {inst} {
  return [string match {u_crossbar.merge_data*} [string map {\\ {}} [$inst getName]]]
}

# A buffer of MASTER named NAME at LOCATION (um), driven by the net INPUT,
# with a clock net of its own on its output
proc fhs_buffer {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc fhs_output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Mean latest rising arrival at PINS, in ps, with the parasitics last estimated
proc fhs_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [sta::pin_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# One core-clock register clock pin in 16 of the top, the merge registers left out
proc fhs_top_sample {} {
  set sample {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] && ![fhs_merge_register $inst] && [incr index] % 16 == 0 } {
      set clock [[$inst findITerm CLK] getNet]
      if { $clock != "NULL" && ![string match reg_clk* [$clock getName]] } {
        lappend sample "[$inst getName]/CLK"
      }
    }
  }
  return [get_pins $sample]
}

# The partitions' clock pins
proc fhs_partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in {fhs_slice fhs_gather} } {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Mean arrival at the partitions' registers of MASTERS: the clock pin's
# arrival and the view's insertion delay behind it
proc fhs_partition_arrival {pins masters} {
  set total 0.0
  set count 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master in $masters } {
      set pin [get_pins "[$inst getName]/clk"]
      set total [expr {$total + [sta::pin_property $pin arrival_max_rise] + [fhs_internal_insertion $master]}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}
