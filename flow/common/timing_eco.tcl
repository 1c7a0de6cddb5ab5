# TIMING ECO ON THE ROUTED DATABASE
# Runs on the detailed route, before fill, in a session of the slow corner
# alone: with both corners loaded, a scan input that missed by 1.9 ps in the
# final report read as met. The routed layout is extracted as the final report and sign-off
# extract it and timed in the functional mode. Where setup misses, the
# failing paths are mended by cell sizing and threshold swaps alone: the
# other cells are locked while the changed ones are legalized, only the nets
# of changed cells lose their wires, and the router routes those again.
# Without a miss the database is left as it is.
#
# Hold is mended where ECO_HOLD_MARGIN_<CORNER> is set (ECO_HOLD_MARGIN_SLOW,
# ECO_HOLD_MARGIN_FAST): each end under that margin
# takes one ECO_HOLD_BUFFER before its pin, up to three rounds, and only
# where the end's setup slack can take the buffer. The session of the fast
# corner (CORNERS=fast) mends hold alone, from the fast libraries.
source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 946 "the timing ECO takes one corner a session, not '$::env(CORNERS)'"
}
set eco_corner $::env(CORNERS)
if { $eco_corner == "slow" } {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  # the stage's SDC names the slow libraries, so the database is read alone
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_2_route.odb
}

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
set block [ord::get_db_block]
set eco_changed 0

# LEGALIZING AND ROUTING
# Locked cells stay where they are; the changed cells find room beside them.
# Every net of a changed cell is routed again, from new global routes.
proc eco_place_and_route {changed} {
  set block [ord::get_db_block]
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
  # Every other net's wire is held (FIXED) while the changed nets are
  # routed: free, the router moved wires beside them, and a long tile-write
  # net of the top came back round the crowded west arm at 63 fF on a BUFx2
  # (setup -56.7 ps) in two ECO runs, and with it loads over their slew
  # limit. With every other wire held, the router found no access to some
  # pins of the resized cells. So the wires of the cells within 2 um of each
  # changed cell go free as well, then those within 2 um of each violation
  # that route leaves, and a violation left after that stops the stage.
  set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  array unset ::eco_changed_net
  foreach net $nets {
    set ::eco_changed_net([$net getName]) 1
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [info exists ::eco_changed_net([$net getName])] || [$net getWire] == "NULL"
         || [$net getWireType] != "ROUTED" } {
      continue
    }
    lappend held $net
  }
  array unset released
  array set released [eco_release_near $changed 2.0]
  set left -1
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set free 0
    foreach net $held {
      if { [info exists released([$net getName])] } {
        $net setWireType ROUTED
        incr free
      } else {
        $net setWireType FIXED
      }
    }
    set failed [catch { detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 } message]
    foreach net $held {
      $net setWireType ROUTED
    }
    if { $failed } {
      utl::error FLW 961 "the timing ECO's route with $free wires beside the changed cells free stopped: $message"
    }
    set left [eco_violations $report]
    utl::info FLW 962 "timing ECO route $attempt: [llength $nets] changed nets, $free other wires free, [expr {[llength $held] - $free}] held, $left violations left"
    if { $left == 0 } {
      break
    }
    array set released [eco_release $report 2.0]
  }
  if { $left != 0 } {
    utl::error FLW 959 "$left violations left by the timing ECO's route ($report)"
  }
  utl::info FLW 943 "timing ECO routed [llength $nets] nets again"
}

# Names of the nets joined to cells within REACH um of any of INSTS
proc eco_release_near {insts reach} {
  set margin [ord::microns_to_dbu $reach]
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return [eco_nets_in $windows]
}

proc eco_nets_in {windows} {
  array set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if { [$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1 } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" } {
            set found([$net getName]) 1
          }
        }
        break
      }
    }
  }
  return [array get found]
}

proc eco_violations {report} {
  if { ![file exists $report] } {
    utl::error FLW 960 "no violation report $report from the router"
  }
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# Names of the nets joined to cells within REACH um of a violation in REPORT
proc eco_release {report reach} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set margin [ord::microns_to_dbu $reach]
  set windows {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend windows [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
      [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
  }
  array set found [eco_nets_in $windows]
  # and the nets that the report names, whose wires may only pass by: a
  # register sized up on top-m11 shorted two held M2 wires of nets whose
  # cells stood further away
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set found([string map {\\ ""} $name]) 1
  }
  return [array get found]
}

# SIZING
# Only cells on failing paths change; every cell keeps its place unless its
# new size needs room. Registers and the clock tree's cells keep their
# cells: a faster clock-to-output of a register broke hold at the fast
# corner on the scan path from it to its chain neighbour (-2.3 ps), which
# this session of the slow corner alone does not time.
#
# Threshold swaps come first: a cell of another threshold has the same
# outline and pins, so its wires stay. Only where they do not reach the
# margin are cells sized, and the sized cells' nets are routed anew. A new
# route can take a long net round a crowded region: one of the top's
# tile-write nets came back at 63 fF on a BUFx2 and took setup from +30.7 ps,
# as sized, to -56.7 ps, and each further round of sizing and routing moved
# another such net (-7.3 ps, then -51.6 ps).
proc eco_base_cell {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}

proc eco_size {margin} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
        set clock_cell 1
      }
    }
    if { [[$inst getMaster] isSequential] || $clock_cell } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_last_gasp -verbose
  utl::info FLW 951 [format "threshold swaps: setup %.1f ps at the slow corner" [eco_slack]]
  if { [eco_slack] < $margin } {
    repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_pin_swap \
      -skip_gate_cloning -skip_cell_moves -skip_remap -skip_placing_again -skip_last_gasp -verbose
  }
  utl::info FLW 945 [format "repaired: setup %.1f ps at the slow corner" [eco_slack]]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  eco_after_repair
  set swapped 0
  set sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $masters $name] } {
      lappend sized $inst
    } elseif { [dict get $masters $name] != $master } {
      if { [eco_base_cell [dict get $masters $name]] == [eco_base_cell $master] } {
        incr swapped
      } else {
        lappend sized $inst
      }
    }
  }
  utl::info FLW 952 "$swapped cells swapped to another threshold, [llength $sized] sized"
  return [list $swapped $sized]
}

if { $eco_corner == "slow" } {
  # The final report, which extracts the final DEF after fill, read -1.7 ps
  # on a scan input that read +10.0 ps here; the difference is not traced
  # yet. So paths under ECO_SETUP_MARGIN are mended up to it.
  set margin $::env(ECO_SETUP_MARGIN)
  set rounds [expr { [info exists ::env(ECO_SETUP_ROUNDS)] ? $::env(ECO_SETUP_ROUNDS) : 3 }]
  for {set round 0} {$round < $rounds} {incr round} {
    eco_before_repair
    set setup [eco_slack]
    utl::info FLW 940 [format "round %d: setup %.1f ps at the slow corner, before fill" $round $setup]
    if { $setup >= $margin } {
      utl::info FLW 941 "no setup ECO in round $round"
      eco_after_repair
      break
    }
    lassign [eco_size $margin] swapped changed
    utl::info FLW 942 "timing ECO round $round changed [expr {$swapped + [llength $changed]}] cells"
    if { $swapped + [llength $changed] == 0 } {
      break
    }
    set eco_changed 1
    if { [llength $changed] > 0 } {
      eco_place_and_route $changed
    }
    eco_extract
    utl::info FLW 944 [format "after round %d: setup %.1f ps at the slow corner" $round [eco_slack]]
  }
}

# SLEW
# A net that the ECO routed anew can come back long enough that its loads
# see more than the Liberty limit of slew (the top: 336 ps against 320 ps
# on two loads of BUFx2 drivers). Each such net's driver takes a cell of
# its kind and threshold with twice the drive or more, and its nets are
# routed again, up to two rounds. A register driving such a net is sized up
# too: on top-m11 two SDFHx1 drove their functional load and the next scan
# input over wires that had come back long (458 ps at the load), which
# sign-off failed. A faster clock-to-output can break hold on the scan
# neighbour, which the session of the fast corner that follows mends.
proc eco_slew_pins {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_larger_master {master} {
  if { ![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> family drive fast vt] } {
    return "NULL"
  }
  set best "NULL"
  set best_drive 0
  set largest "NULL"
  set largest_drive $drive
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if { ![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} [$candidate getName] -> other other_drive other_fast other_vt]
           || $other != $family || $other_vt != $vt || $other_drive <= $drive } {
        continue
      }
      if { $other_drive >= 2 * $drive && ($best == "NULL" || $other_drive < $best_drive) } {
        set best $candidate
        set best_drive $other_drive
      }
      if { $other_drive > $largest_drive } {
        set largest $candidate
        set largest_drive $other_drive
      }
    }
  }
  return [expr { $best != "NULL" ? $best : $largest }]
}

if { $eco_corner == "slow" } {
  set block [ord::get_db_block]
  for {set round 0} {$round < 2} {incr round} {
    set pins [eco_slew_pins]
    utl::info FLW 953 "slew round $round: [llength $pins] pins over their limit"
    set upsized {}
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $driver] != 1 } {
        utl::warn FLW 954 "$name: no single driving pin to upsize"
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if { $inst == "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $inst in $upsized } {
        continue
      }
      set master [eco_larger_master [[$inst getMaster] getName]]
      if { $master == "NULL" } {
        utl::warn FLW 955 "$name: no larger cell for [$inst getName] ([[$inst getMaster] getName])"
        continue
      }
      utl::info FLW 956 "$name: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      lappend upsized $inst
    }
    if { [llength $upsized] == 0 } {
      break
    }
    eco_place_and_route $upsized
    eco_extract
    set eco_changed 1
    utl::info FLW 957 [format "after slew round %d: setup %.1f ps at the slow corner" $round [eco_slack]]
  }
}

# HOLD
# Register and partition input pins whose hold slack lies under the margin,
# with their setup slack where the corner times it
proc eco_hold_ends {margin} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] && ![$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "" } {
        continue
      }
      set slack [get_property $pin slack_min]
      if { $slack < $margin } {
        lappend ends [list $iterm $slack [get_property $pin slack_max]]
      }
    }
  }
  return $ends
}

set hold_variable ECO_HOLD_MARGIN_[string toupper $eco_corner]
if { [info exists ::env($hold_variable)] } {
  set hold_margin $::env($hold_variable)
  set buffer_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
  if { $buffer_master == "NULL" } {
    utl::error FLW 947 "no cell $::env(ECO_HOLD_BUFFER) for the hold ECO"
  }
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [eco_hold_ends $hold_margin]
    utl::info FLW 948 [format "hold at the %s corner: %.1f ps, %d ends under %.1f ps" \
      $eco_corner [sta::worst_slack -min] [llength $ends] $hold_margin]
    set buffers {}
    foreach end $ends {
      lassign $end iterm slack setup
      # the buffer's own delay and the setup margin must fit where setup is timed
      if { $eco_corner == "slow" && $setup < $::env(ECO_SETUP_MARGIN) + 30.0 } {
        utl::warn FLW 949 [format "hold end %s/%s (%.1f ps) keeps %.1f ps of setup, too little for a buffer" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack $setup]
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      set name eco_hold_${eco_corner}_$added
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set new_net [odb::dbNet_create $block ${name}_out]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm connect $new_net
      set location [$inst getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      incr added
    }
    if { [llength $buffers] == 0 } {
      break
    }
    eco_place_and_route $buffers
    eco_extract
    set eco_changed 1
  }
  utl::info FLW 950 [format "hold ECO at the %s corner: %d buffers, hold %.1f ps, setup %.1f ps" \
    $eco_corner $added [sta::worst_slack -min] [sta::worst_slack -max]]
}

if { $eco_changed } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
