# THE PRIORITY, TIMED AS A1 DRIVES IT
# In A0 the arbiter's priority is a tie, and the floorplan gives each of its
# loads a tie of its own. Timing propagates the constant, so the gates that
# it controls pass nothing from their other inputs, and the paths that A1
# opens through them (the conflict from the request queues' heads to the
# write queues' clock gates) are untimed in A0: A1 missed them by 49 ps at
# the slow corner. While the routed top's timing ECO sizes cells
# (priority_eco.tcl), every load that the synthesized netlist gives the
# priority is joined to a port of the ECO's own instead, with the arrival of
# the A1 spare flop, and the gates it drives (through an inverter where the
# load is one) keep FHS_GRANT_RESERVE of setup slack. The ties take their
# loads back before the cells are legalized, so the netlist stays that of
# A0.
#
# The port's arrival counts from the mean clock arrival, as the core
# clock's budgets do: the spare flop at the hub takes its clock from a leaf
# there, then its clock-to-output (SDFHx1, 93.5 ps at the slow corner in
# the A1 layout) and the inverter that A1 puts after it (25 ps), and the
# route to the loads; FHS_PRIORITY_ARRIVAL allows for all of it.

# The loads of the priority in the synthesized netlist, as {instance pin}
proc fhs_priority_loads {} {
  set stream [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $stream]
  close $stream
  set instance {u_hub.u_arbiter.u_priority}
  if { ![regexp "\\\\[string map {. \\.} $instance]\\s+\\((\[^;\]*)\\);" $text -> connections]
       || ![regexp {\.priority_path\(([^()]+)\)} $connections -> net] } {
    utl::error FLW 990 "no $instance/priority_path in the synthesized netlist"
  }
  set net [string trim $net]
  set loads {}
  set pattern "\\.(\\w+)\\([string map {\\ \\\\ . \\. $ \\$ \[ \\\[ \] \\\]} $net]\\s*\\)"
  foreach {match group} [regexp -all -indices -inline $pattern $text] {
    set start [lindex $match 0]
    set pin [string range $text [lindex $group 0] [lindex $group 1]]
    set head [string range $text [expr { [string last ";" $text $start] + 1 }] $start]
    if { [regexp {^\s*(\S+)\s+(\S+)\s*\(} $head -> cell name] && $name ne "\\$instance" } {
      lappend loads [list [string trimleft $name \\] $pin]
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 991 "the priority has no loads in the synthesized netlist"
  }
  return $loads
}

# Joins the loads to the repair's port and sets its arrival and the reserve.
# Returns the output pins that carry the reserve.
proc fhs_free_priority {} {
  global fhs_priority_ties
  set block [ord::get_db_block]
  set fhs_priority_ties [dict create]
  set tie_places {}
  set net [odb::dbNet_create $block fhs_priority_free]
  set port [odb::dbBTerm_create $net fhs_priority_free]
  $port setIoType INPUT
  foreach load [fhs_priority_loads] {
    lassign $load name pin
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
      utl::error FLW 992 "no load $name/$pin of the priority in the layout"
    }
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    set driver [expr { $tie_net == "NULL" ? "NULL" : [$tie_net getFirstOutput] }]
    if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 993 "$name/$pin is not tied low"
    }
    dict set fhs_priority_ties $name $tie_net
    lappend tie_places [[$driver getInst] getLocation]
    $iterm disconnect
    $iterm connect $net
  }
  # The port stands where the ties stand, since A1 takes the spare flop
  # nearest to them; a port without a place would be timed from the die's
  # corner.
  set x 0
  set y 0
  foreach place $tie_places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set x [expr { $x / [llength $tie_places] }]
  set y [expr { $y / [llength $tie_places] }]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] $x $y [expr { $x + 24 }] [expr { $y + 24 }]
  $pin setPlacementStatus PLACED
  fhs_priority_constraints
  set reserve {}
  foreach name [dict keys $fhs_priority_ties] {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if { [string match INV* $cell] } {
      foreach input [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
        lappend reserve {*}[get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"]
      }
    } else {
      lappend reserve {*}$outputs
    }
  }
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr { $period - $::env(FHS_GRANT_RESERVE) }] -through $reserve
  utl::info FLW 994 "priority free on [dict size $fhs_priority_ties] loads, reserve of $::env(FHS_GRANT_RESERVE) ps through [llength $reserve] gates"
  return $reserve
}

# The port's arrival, again after each reading of the constraints. Its hold
# is not A0's: the A1 flop's hold is timed in A1.
proc fhs_priority_constraints {} {
  set port [get_ports fhs_priority_free]
  set_input_delay {*}[at_mean_arrival clk] -max $::env(FHS_PRIORITY_ARRIVAL) $port
  set_input_delay {*}[at_mean_arrival clk] -min $::env(FHS_PRIORITY_ARRIVAL) $port
  set_false_path -hold -from $port
  set_dont_touch [get_nets fhs_priority_free]
}

# The ties take their loads back.
proc fhs_tie_priority {} {
  global fhs_priority_ties
  set block [ord::get_db_block]
  set net [$block findNet fhs_priority_free]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { ![dict exists $fhs_priority_ties $name] } {
      utl::error FLW 995 "$name/[[$iterm getMTerm] getName] joined the priority during repair and has no tie"
    }
    $iterm disconnect
    $iterm connect [dict get $fhs_priority_ties $name]
  }
  odb::dbBTerm_destroy [$block findBTerm fhs_priority_free]
  odb::dbNet_destroy $net
  utl::info FLW 996 "the ties hold the priority's [dict size $fhs_priority_ties] loads again"
}
