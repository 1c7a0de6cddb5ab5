# Procedures shared by the ECO scripts. A script reads the routed A0
# database, takes its spare cells by query, rewires them and routes again.
# Nothing in it adds, moves or resizes a cell.

proc eco_fail { message } {
  utl::error FLW 990 $message
}

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    eco_fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Where a net is read or driven: its instance pins and ports
proc eco_net_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [eco_centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $points
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_mean { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# A spare is free while every input is on its group's tie net.
proc eco_is_free { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] ni {SIGNAL} } {
      continue
    }
    if { [$mterm getName] in {SI SE} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match spare_*_low [$net getName]] } {
      return 0
    }
  }
  return 1
}

# The group of a spare cell: spare_GROUP_KIND_INDEX
proc eco_spare_group { inst } {
  if { ![regexp {^spare_(.+)_(SDFHx1|NAND2x1|NOR2x1|INVx1|AO22x1)_[0-9]+$} [$inst getName] -> group] } {
    eco_fail "[$inst getName] is not a spare cell"
  }
  return $group
}

# Groups that an earlier try of the change could not route into without
# moving other wires (ECO_SKIP_GROUPS, see eco_route); none by default
proc eco_skipped_groups {} {
  if { [info exists ::env(ECO_SKIP_GROUPS)] } {
    return [string trim $::env(ECO_SKIP_GROUPS)]
  }
  return {}
}

# The free spare cell of a kind (SDFHx1, NAND2x1, NOR2x1, INVx1, AO22x1)
# nearest to a point, not among those already taken nor in a skipped group
proc eco_nearest_spare { kind point taken } {
  set best NULL
  set best_distance 0
  set skipped [eco_skipped_groups]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_*_${kind}_* [$inst getName]] || $inst in $taken || ![eco_is_free $inst] } {
      continue
    }
    if { [eco_spare_group $inst] in $skipped } {
      continue
    }
    set distance [eco_distance [eco_centre $inst] $point]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    eco_fail "no free spare $kind"
  }
  utl::info FLW 991 [format "spare %s at %.1f um from its point" [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  return $best
}

# Buffers, whose output equals their input
proc eco_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net back through buffers to the first other driver
proc eco_source_net { net } {
  set driver [eco_driver $net]
  while { $driver != "NULL" && [eco_is_buffer $driver] } {
    set net [eco_pin_net $driver A]
    set driver [eco_driver $net]
  }
  return $net
}

# The net and every net that buffers copy it to
proc eco_copies { net } {
  set nets [list $net]
  set index 0
  while { $index < [llength $nets] } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [eco_is_buffer $inst] } {
        set copy [eco_pin_net $inst Y]
        if { $copy ni $nets } {
          lappend nets $copy
        }
      }
    }
    incr index
  }
  return $nets
}

# Of the copies of a signal, the one with a pin nearest to a point
proc eco_nearest_copy { net point } {
  set best NULL
  set best_distance 0
  foreach copy [eco_copies [eco_source_net $net]] {
    foreach place [eco_net_points $copy] {
      set distance [eco_distance $place $point]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Rewiring. The spares carry dont_touch, which bars a change of their nets,
# so it is lifted for the change and set again after it.
set ::eco_touched {}

proc eco_touch { net } {
  if { $net != "NULL" && $net ni $::eco_touched } {
    lappend ::eco_touched $net
  }
}

proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  $inst setDoNotTouch $keep
}

proc eco_disconnect { inst pin } {
  set iterm [$inst findITerm $pin]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  eco_touch [$iterm getNet]
  $iterm disconnect
  $inst setDoNotTouch $keep
}

proc eco_new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    eco_fail "cannot create net $name"
  }
  eco_touch $net
  return $net
}

# What the cells were before the change, to prove that none moved
proc eco_record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_check_cells { before } {
  set after [eco_record_cells]
  if { [dict size $after] != [dict size $before] } {
    eco_fail "[dict size $before] cells before the change, [dict size $after] after"
  }
  dict for {name cell} $before {
    if { ![dict exists $after $name] || [dict get $after $name] != $cell } {
      eco_fail "cell $name was moved, resized or removed"
    }
  }
  utl::info FLW 992 "[dict size $after] cells, none added, moved or resized"
}

proc eco_port_point { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    eco_fail "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The reset as the registers see it: the inverted output of the reset
# register, through its buffers, at the copy nearest to a point
proc eco_reset_near { register point } {
  set inverted [eco_pin_net $register QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
      return [eco_nearest_copy [eco_pin_net $inst Y] $point]
    }
  }
  eco_fail "no inverter on [$register getName]/QN"
}

# ROUTING
# Wires of every touched net go; the incremental global route gives them new
# guides, and the detailed router wires them above M1. Antennas are mended
# by metal bridges alone, so that no diode is added.
#
# The router clears the first violations of new wires by moving the wires
# around them, so a change in a full region would reroute neighbouring nets
# that the change does not join. With hold set, every other net's wire is
# held (wire type FIXED) during the route and given back as ROUTED after it,
# so that only the change's nets move. If the route leaves violations, the
# router goes on from its wires once more with the others still held. If
# violations are still left, it runs again with the signal wires of the
# standard cells beside them free (eco_release). The route fails when
# violations are left after that, when the router finds no access to a pin
# with the wires held, or when the nets it rerouted (the change's own, the
# ones it removed and the freed ones whose wires moved) are more than
# ECO_NETS_MAX. A spare group then has no room for the change: that of the
# used spare cell nearest the first violation of the held route, or that of
# the first spare cell (the change's flop) where the router stopped. Its
# name goes to RESULTS_DIR/eco_retry and the script stops, and the caller
# runs the script again with that group in ECO_SKIP_GROUPS (tools/eco.mk).
set ::eco_dropped 0

proc eco_hold { nets type } {
  foreach net $nets {
    $net setWireType $type
  }
}

# The spare group to leave out in the next try: that of the spare cell
# nearest the first of the boxes (database units), or of the first cell.
proc eco_retry_group { spares boxes } {
  if { [llength $spares] == 0 } {
    return {}
  }
  set nearest [lindex $spares 0]
  if { [llength $boxes] != 0 } {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set point [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
    set best {}
    foreach inst $spares {
      set distance [eco_distance [eco_centre $inst] $point]
      if { $best == {} || $distance < $best } {
        set best $distance
        set nearest $inst
      }
    }
  }
  return [eco_spare_group $nearest]
}

proc eco_retry_with { retry_group message } {
  if { $retry_group != "" } {
    set stream [open $::env(RESULTS_DIR)/eco_retry w]
    puts $stream $retry_group
    close $stream
    utl::warn FLW 985 "spare group $retry_group to be left out in the next try"
  }
  eco_fail $message
}

# The boxes of the violations in a report of the router, in database units.
proc eco_report_boxes { report } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set left [regexp -all {violation type:} $text]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  if { [llength $boxes] != $left } {
    eco_fail "read [llength $boxes] violation boxes of $left in $report"
  }
  return $boxes
}

# One detailed route of the unrouted nets, with the held wires FIXED; the
# number of violations it leaves.
proc eco_detailed_route { held report spares } {
  eco_hold $held FIXED
  set failed [catch { detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                        -bridge_antennas -output_drc $report -verbose 1 } message]
  eco_hold $held ROUTED
  # With the other wires held, the router may find no access to a spare
  # cell's pin at all, and stops; that group too has no room for the change.
  if { $failed } {
    eco_retry_with [eco_retry_group $spares {}] "the route of the change's nets stopped: $message"
  }
  set stream [open $report]
  set left [regexp -all {violation type:} [read $stream]]
  close $stream
  return $left
}

# A clock net: marked as one, or on a register's, clock gate's or
# partition's clock pin. Its wires stay held, since moving them would move
# the tree's latencies.
proc eco_is_clock_net { net } {
  if { [$net getSigType] == "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [string toupper [[$iterm getMTerm] getName]] in {CLK GCLK} } {
      return 1
    }
  }
  return 0
}

# The signal nets of the standard cells within ECO_RELEASE_UM (2 um unless
# set) of each violation in the report, among the held ones. A partition's
# nets are left held: its outline reaches far past the violation.
proc eco_release { held boxes } {
  set reach [ord::microns_to_dbu [expr { [info exists ::env(ECO_RELEASE_UM)] ? $::env(ECO_RELEASE_UM) : 2.0 }]]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr { $x0 - $reach }] [expr { $y0 - $reach }] [expr { $x1 + $reach }] [expr { $y1 + $reach }]
  }]
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if { [$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1 } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && $net in $held && $net ni $released && ![eco_is_clock_net $net] } {
            lappend released $net
          }
        }
      }
    }
  }
  return $released
}

# A wire's path as its decoder reads it (each step, point, layer and via),
# to tell that the router moved it.
proc eco_wire_print { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set print {}
  while { [set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    lappend print $step [$decoder getPoint] [[$decoder getLayer] getName]
    if { [catch { lappend print [[$decoder getTechVia] getName] }] } {
      lappend print -
    }
  }
  return $print
}

proc eco_route { {hold 0} {spares {}} } {
  foreach net $::eco_touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 993 "[llength $::eco_touched] nets to route: [lmap net $::eco_touched {$net getName}]"
  set held {}
  if { $hold } {
    foreach net [[ord::get_db_block] getNets] {
      if { [$net isSpecial] || $net in $::eco_touched || [$net getWire] == "NULL"
           || [$net getWireType] != "ROUTED" } {
        continue
      }
      lappend held $net
    }
    utl::info FLW 996 "[llength $held] wires of other nets held during the route"
  }
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  eco_hold $held FIXED
  global_route -end_incremental
  set left [eco_detailed_route $held $report $spares]
  set boxes [eco_report_boxes $report]
  if { $left != 0 && $hold } {
    utl::warn FLW 987 "$left violations left with the other wires held; the router goes on from its wires with them still held"
    set left [eco_detailed_route $held $report $spares]
    set boxes [eco_report_boxes $report]
  }
  set moved {}
  if { $left != 0 && $hold } {
    set released [eco_release $held $boxes]
    set prints [lmap net $released {eco_wire_print $net}]
    utl::warn FLW 988 "$left violations left with the other wires held; routed again with [llength $released] wires beside them free: [lmap net $released {$net getName}]"
    set still {}
    foreach net $held {
      if { $net ni $released } {
        lappend still $net
      }
    }
    set held $still
    set left [eco_detailed_route $held $report $spares]
    foreach net $released print $prints {
      if { [eco_wire_print $net] != $print } {
        lappend moved $net
      }
    }
    utl::info FLW 989 "[llength $moved] freed nets moved: [lmap net $moved {$net getName}]"
  }
  if { $left != 0 } {
    eco_retry_with [eco_retry_group $spares [eco_report_boxes $report]] "$left violations left by the route of the change's nets"
  }
  set rerouted [expr { [llength $::eco_touched] + $::eco_dropped + [llength $moved] }]
  utl::info FLW 986 "$rerouted nets rerouted: [llength $::eco_touched] of the change, $::eco_dropped removed, [llength $moved] moved beside it"
  if { [info exists ::env(ECO_NETS_MAX)] && $rerouted > $::env(ECO_NETS_MAX) } {
    eco_retry_with [eco_retry_group $spares $boxes] "$rerouted nets rerouted, more than $::env(ECO_NETS_MAX)"
  }
  set faults [check_wiring]
  if { $faults != 0 } {
    eco_fail "$faults wiring faults after the route"
  }
}

proc eco_write {} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 994 "written $::env(RESULTS_DIR)/6_1_fill.odb"
}

# Loads of an output pin of a kept module in the synthesized netlist, as
# instance and pin pairs. The layout keeps the instance names of synthesis.
proc eco_synthesized_loads { netlist instance pin } {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set escaped [string map {. \\.} $instance]
  if { ![regexp "\\\\$escaped\\s+\\((\[^;\]*)\\);" $text -> connections]
       || ![regexp "\\.$pin\\((\[^()\]+)\\)" $connections -> net] } {
    eco_fail "no $instance/$pin in $netlist"
  }
  set net [string trim $net]
  set loads {}
  foreach {match group} [regexp -all -indices -inline "\\.(\\w+)\\([string map {\\ \\\\ . \\. $ \\$ \[ \\\[ \] \\\]} $net]\\s*\\)" $text] {
    set start [lindex $match 0]
    set pin_name [string range $text [lindex $group 0] [lindex $group 1]]
    set head [string range $text [expr { [string last ";" $text $start] + 1 }] $start]
    if { [regexp {^\s*(\S+)\s+(\S+)\s*\(} $head -> cell name] && $name ne "\\$instance" } {
      lappend loads [list [string trimleft $name \\] $pin_name]
    }
  }
  return $loads
}

# A net left with a tie as its only pin loses the tie and goes.
proc eco_drop_tie_net { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 0 } {
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if { ![string match TIELO* [[$tie getMaster] getName]] } {
    return
  }
  eco_disconnect $tie L
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set ::eco_touched [lsearch -all -inline -not -exact $::eco_touched $net]
  incr ::eco_dropped
  utl::info FLW 995 "tie [$tie getName] and its net [$net getName] left unconnected"
  odb::dbNet_destroy $net
}
