# Revision A1 of the top: the arbiter's priority passes to the path that lost
# the last conflict, from a spare flop at the hub in place of the A0 tie; and
# two spare inverters repeat gather's status output, which A1 drives, on the
# top's wire.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set before [eco_record_cells]
global_route -start_incremental

# SIGNALS
# The tie is the one cell that synthesis kept inside the priority module.
set ties {}
foreach inst [$block getInsts] {
  if { [string match u_hub.u_arbiter.u_priority/* [$inst getName]] } {
    lappend ties $inst
  }
}
if { [llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]] } {
  eco_fail "the priority module holds [llength $ties] cells, not one tie"
}
set tie [lindex $ties 0]
set priority [eco_pin_net $tie L]

# The flow gives each load of a tie a tie cell of its own, so the A0
# priority reaches some of the grant logic through copies of the tie outside
# the module. Its loads are taken from the synthesized netlist.
set loads [eco_synthesized_loads $::env(ECO_SYNTH_NETLIST) u_hub.u_arbiter.u_priority priority_path]
if { [llength $loads] == 0 } {
  eco_fail "the priority has no loads in $::env(ECO_SYNTH_NETLIST)"
}
foreach load $loads {
  lassign $load name pin
  set net [eco_pin_net [eco_inst $name] $pin]
  set driver [eco_driver $net]
  if { $driver == "NULL" || ![string match TIELO* [[$driver getMaster] getName]] } {
    eco_fail "$name/$pin is not tied in the layout"
  }
}

# The conflict has no net of its own name. The CONFLICTS event register takes
# it through an AND2 with the core reset, whose other input is the reset.
set reset_register [eco_inst {u_core_reset_sync.stage2$_DFF_P_}]
set event [eco_inst {u_reg_file.conflict_event$_DFF_P_}]
set gate_and [eco_driver [eco_source_net [eco_pin_net $event D]]]
if { $gate_and == "NULL" || ![string match AND2* [[$gate_and getMaster] getName]] } {
  eco_fail "the CONFLICTS event register is not fed by an AND2"
}
set resets [eco_copies [eco_source_net [eco_reset_near $reset_register [eco_centre $gate_and]]]]
set conflict_source NULL
foreach pin {A B} {
  set net [eco_source_net [eco_pin_net $gate_and $pin]]
  if { $net ni $resets } {
    set conflict_source $net
  }
}
if { $conflict_source == "NULL" } {
  eco_fail "both inputs of [$gate_and getName] are the reset"
}

# SPARES
# The flop nearest to the tie, and the free gates nearest to the flop. A
# group holds two inverters, so a NOR2 with its inputs joined makes the
# third, and the change stays inside one group. The nearest group may lie
# under wiring that leaves the change no way into its pins unless other
# wires move; the route then names it, and the script runs again without it
# (ROUTING below).
set flop [eco_nearest_spare SDFHx1 [eco_centre $tie] {}]
set taken [list $flop]
foreach {gate_name kind} {invert_q INVx1 invert_conflict INVx1 toggle AO22x1 reset NAND2x1 invert_next NOR2x1} {
  set gate($gate_name) [eco_nearest_spare $kind [eco_centre $flop] $taken]
  lappend taken $gate($gate_name)
}
set conflict [eco_nearest_copy $conflict_source [eco_centre $flop]]
set reset [eco_reset_near $reset_register [eco_centre $flop]]

# REWIRING
# The flop holds the priority and its QN the complement:
#   priority = ~QN
#   next = reset_n & (priority ^ conflict)
#        = reset_n & (QN & conflict | ~QN & ~conflict)
set held [eco_pin_net $flop QN]
set conflict_low [eco_new_net a1_conflict_low]
set toggle [eco_new_net a1_priority_toggle]
set next_low [eco_new_net a1_priority_next_low]
set next [eco_new_net a1_priority_next]

eco_disconnect $tie L
eco_connect $gate(invert_q) A $held
eco_connect $gate(invert_q) Y $priority
foreach load $loads {
  lassign $load name pin
  set old [eco_pin_net [eco_inst $name] $pin]
  if { $old != $priority } {
    eco_connect [eco_inst $name] $pin $priority
    eco_drop_tie_net $old
  }
}
eco_connect $gate(invert_conflict) A $conflict
eco_connect $gate(invert_conflict) Y $conflict_low
eco_connect $gate(toggle) A1 $held
eco_connect $gate(toggle) A2 $conflict
eco_connect $gate(toggle) B1 $priority
eco_connect $gate(toggle) B2 $conflict_low
eco_connect $gate(toggle) Y $toggle
eco_connect $gate(reset) A $reset
eco_connect $gate(reset) B $toggle
eco_connect $gate(reset) Y $next_low
eco_connect $gate(invert_next) A $next_low
eco_connect $gate(invert_next) B $next_low
eco_connect $gate(invert_next) Y $next
eco_connect $flop D $next

# STATUS OUTPUT
# In A1 a spare INVx1 inside gather drives spare_out[0], which A0 tied low,
# and the top carries it over 100 um to its one load. Driven so, its slew
# at the load was 433 ps at the slow corner, over the 320 ps limit. Two
# spare inverters of the top, the nearest to the points a third and two
# thirds of the way from gather's pin to the load, repeat it; two keep its
# sense.
set gather_pin [[eco_inst u_gather] findITerm {spare_out[0]}]
set status [$gather_pin getNet]
if { $status == "NULL" } {
  eco_fail "u_gather/spare_out\[0\] has no net"
}
set status_loads {}
foreach iterm [$status getITerms] {
  if { [$iterm getInst] != [eco_inst u_gather] } {
    lappend status_loads $iterm
  }
}
if { [llength $status_loads] != 1 || [llength [$status getBTerms]] != 0 } {
  eco_fail "u_gather/spare_out\[0\] has [llength $status_loads] loads, not one"
}
set status_load [lindex $status_loads 0]
set box [$gather_pin getBBox]
set from [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
set to [eco_centre [$status_load getInst]]
set repeaters {}
foreach share {1 2} {
  set point [list [expr { [lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share / 3 }] \
    [expr { [lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share / 3 }]]
  set repeater [eco_nearest_spare INVx1 $point $taken]
  lappend repeaters $repeater
  lappend taken $repeater
}
lassign $repeaters status_first status_second
eco_connect [$status_load getInst] [[$status_load getMTerm] getName] [set status_far [eco_new_net a1_status_far]]
eco_connect $status_first A $status
eco_connect $status_first Y [set status_middle [eco_new_net a1_status_middle]]
eco_connect $status_second A $status_middle
eco_connect $status_second Y $status_far

# ROUTING
# Every other net's wire is held, so that the change moves no wire it does
# not join (eco_route).
eco_route 1 $taken
eco_check_cells $before
eco_write
