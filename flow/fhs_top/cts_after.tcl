# PARTITION CLOCK PINS
# The partitions' clock pins were held off the tree. They hang on a branch
# of their own from the clock port: a buffer at the hub drives the four
# slices, whose pins lie at the hub corner, and a second one beside gather's
# pin. Each partition adds its own insertion delay behind its pin, so the
# branch is made early and the two sides are then evened out by buffers
# ahead of the later one.
source $::env(FHS_TOP_DIR)/geometry.tcl
source $::env(FHS_TOP_DIR)/clock_arrival.tcl
global fhs
fhs_geometry

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(FHS_PARTITION_CLOCK_BUFFER)]
set delay_master [$db findMaster $::env(FHS_CLOCK_DELAY_BUFFER)]
set port_net [[$block findBTerm clk] getNet]

# The branch starts with a buffer of its own beside the port, so that the
# port's load stays the same while the branch is tuned below.
# GATED BRANCHES
# The tree builder reaches the clock gates early and leaves their
# registers up to 200 ps ahead of the others, which costs the paths into
# them that much setup. Each gate whose registers are early by more than
# a step takes delay buffers ahead of its clock pin.
set_propagated_clock [all_clocks]
# The crossbar's merge registers hang on the partitions' branch below
# (CROSSBAR MERGE REGISTERS), so their gates take no delay buffers here.
set gated {}
set free {}
set merge_gates {}
set index 0
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if { $clock == "NULL" || [string match reg_clk* [$clock getName]] } {
    continue
  }
  # up through the tree's buffers to a gate or the root
  set gate ""
  for {set depth 0} {$depth < 12 && $clock != "NULL"} {incr depth} {
    set driver [$clock getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $cell] } {
      set gate [[$driver getInst] getName]
      break
    }
    if { ![regexp {^(BUF|INV|CKINV)} $cell] } {
      break
    }
    set clock [[[$driver getInst] findITerm A] getNet]
  }
  if { $gate != "" } {
    dict lappend gated $gate "[$inst getName]/CLK"
    if { [fhs_merge_register $inst] && $gate ni $merge_gates } {
      lappend merge_gates $gate
    }
  } elseif { [incr index] % 16 == 0 } {
    lappend free "[$inst getName]/CLK"
  }
}
estimate_parasitics -placement
set free_pins [get_pins $free]
set target [fhs_mean_arrival $free_pins]
set gate_buffers 0
dict for {gate pins} $gated {
  if { $gate in $merge_gates } {
    continue
  }
  set pins [get_pins [lrange $pins 0 7]]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  for {set step 0} {$step < 20} {incr step} {
    set early [expr {$target - [fhs_mean_arrival $pins]}]
    if { $early < 15.0 } {
      break
    }
    set location [[$clock_pin getInst] getLocation]
    set delay [fhs_buffer $delay_master gate_clock_delay_${gate_buffers} [$clock_pin getNet] \
      [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]]
    $clock_pin disconnect
    $clock_pin connect [fhs_output_net $delay]
    incr gate_buffers
    estimate_parasitics -placement
  }
}
utl::info FLW 74 [format "%d clock gates, %d delay buffers ahead of the early ones, registers' mean arrival %.1f ps" \
  [dict size $gated] $gate_buffers $target]

set port_location [[$block findBTerm clk] getFirstPinLocation]
set near_port [list [expr {[ord::dbu_to_microns [lindex $port_location 1]] + 2.0}] \
  [ord::dbu_to_microns [lindex $port_location 2]]]
set root [fhs_buffer $buffer_master partition_clock_port $port_net $near_port]
lassign $fhs(hub) hub_x0 hub_y0 hub_x1 hub_y1
set hub [list [expr {($hub_x0 + $hub_x1) / 2.0}] [expr {($hub_y0 + $hub_y1) / 2.0 + 1.0}]]
set head [fhs_buffer $buffer_master partition_clock_hub [fhs_output_net $root] $hub]
set slices_net [fhs_output_net $head]
set partition_pins {}
foreach held $::sram_clocks {
  lassign $held iterm source
  set inst [$iterm getInst]
  lappend partition_pins $iterm
  if { [[$inst getMaster] getName] == "fhs_slice" } {
    $iterm connect $slices_net
    continue
  }
  set pin [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [expr {[$pin yMax] + 540}]]]
  set branch [fhs_buffer $buffer_master partition_clock_[$inst getName] $slices_net $location]
  $iterm connect [fhs_output_net $branch]
}
set ::sram_clocks {}
utl::info FLW 70 "[llength $partition_pins] partition clock pins on their own branch"

# BALANCE
# Compares the mean clock arrival at the top's registers with that at the
# partitions' registers, and adds a delay buffer ahead of the earlier side
# until they meet within a step.
set_propagated_clock [all_clocks]
set sample_pins [fhs_top_sample]
foreach iterm $partition_pins {
  set master [[[$iterm getInst] getMaster] getName]
  set internal($master) [fhs_internal_insertion $master]
}

proc fhs_arrivals {} {
  upvar sample_pins sample_pins partition_pins partition_pins internal internal
  estimate_parasitics -placement
  set total 0.0
  foreach pin $sample_pins {
    set total [expr {$total + [sta::pin_property $pin arrival_max_rise]}]
  }
  set top [expr {$total / [llength $sample_pins]}]
  set total 0.0
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/clk"]
    set total [expr {$total + [sta::pin_property $pin arrival_max_rise] + $internal([[$inst getMaster] getName])}]
  }
  return [list $top [expr {$total / [llength $partition_pins]}]]
}

# Gather's pin hangs a branch below the slices' pins, so the slices take
# delay buffers at the hub until their registers line up with gather's.
proc fhs_pin_arrival {masters} {
  upvar partition_pins partition_pins internal internal
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master in $masters } {
      set pin [get_pins "[$inst getName]/clk"]
      set total [expr {$total + [sta::pin_property $pin arrival_max_rise] + $internal($master)}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

set slice_buffers 0
for {set step 0} {$step < 12} {incr step} {
  set late [expr {[fhs_pin_arrival fhs_gather] - [fhs_pin_arrival fhs_slice]}]
  if { $late < 8.0 } {
    break
  }
  set delay [fhs_buffer $buffer_master slice_clock_delay_$step $slices_net $hub]
  set delayed [fhs_output_net $delay]
  foreach iterm $partition_pins {
    if { [[[$iterm getInst] getMaster] getName] == "fhs_slice" } {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set slices_net $delayed
  incr slice_buffers
}
utl::info FLW 75 [format "%d delay buffers ahead of the slices: slice registers %.1f ps, gather registers %.1f ps" \
  $slice_buffers [fhs_pin_arrival fhs_slice] [fhs_pin_arrival fhs_gather]]

# CROSSBAR MERGE REGISTERS
# Each merge register takes one slice's return through one selecting gate,
# so its clock has a window of some 40 ps against the slices' registers:
# the far returns (slices 0 and 1) need it late for setup, the near ones
# (slices 2 and 3) early enough for hold. On the main tree that clock
# came from five levels deep behind nets across the crowded centre, and
# the global routes moved it 30 to 90 ps against the slices'. Its gates
# hang instead on the partitions' branch: a buffer fed from the hub
# buffer, beside the slices' and gather's feeds, drives them down the
# spine, and delay buffers at the hub ahead of it bring the merge
# registers' mean arrival FHS_CROSSBAR_LEAD before the slices' registers'.
# Slices and merge registers then share the way from the port to the hub,
# and every later balance moves them together.
if { [llength $merge_gates] != 2 } {
  utl::error FLW 78 "Expected the crossbar's two merge clock gates, found [llength $merge_gates]."
}
set merge_sample {}
dict for {gate pins} $gated {
  if { $gate in $merge_gates } {
    lappend merge_sample {*}[lrange $pins 0 31]
  }
}
set merge_sample [get_pins $merge_sample]
set crossbar_feed [fhs_output_net $head]
set crossbar [fhs_buffer $buffer_master crossbar_clock_hub $crossbar_feed $hub]
foreach gate $merge_gates {
  set clock_pin [[$block findInst $gate] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [fhs_output_net $crossbar]
}
set crossbar_buffers 0
for {set step 0} {$step < 12} {incr step} {
  set lead [expr {[fhs_pin_arrival fhs_slice] - [fhs_mean_arrival $merge_sample]}]
  if { $lead - $::env(FHS_CROSSBAR_LEAD) < 8.0 } {
    break
  }
  set input [[$crossbar findITerm A] getNet]
  set delay [fhs_buffer $delay_master crossbar_clock_delay_$step $input $hub]
  [$crossbar findITerm A] disconnect
  [$crossbar findITerm A] connect [fhs_output_net $delay]
  incr crossbar_buffers
}
estimate_parasitics -placement
utl::info FLW 79 [format "crossbar merge clock gates on the partitions' branch behind %d delay buffers: merge registers %.1f ps, slice registers %.1f ps" \
  $crossbar_buffers [fhs_mean_arrival $merge_sample] [fhs_pin_arrival fhs_slice]]

set added 0
lassign [fhs_arrivals] top partitions
utl::info FLW 72 [format "clock arrival before balancing: top registers %.1f ps, partition registers %.1f ps" $top $partitions]
set initial [expr {$top - $partitions}]
for {set step 0} {$step < 24} {incr step} {
  set difference [expr {$top - $partitions}]
  if { abs($difference) < 10.0 || $difference * $initial <= 0 } {
    break
  }
  if { $difference > 0 } {
    # partitions early: a delay buffer ahead of the hub buffer
    set input [[$head findITerm A] getNet]
    set near_port [list [expr {[lindex $near_port 0] + 1.0}] [lindex $near_port 1]]
    set delay [fhs_buffer $delay_master partition_clock_delay_$step $input $near_port]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [fhs_output_net $delay]
  } else {
    # top registers early: a delay buffer ahead of the tree's root
    set delay [fhs_buffer $delay_master register_clock_delay_$step $port_net $near_port]
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] != $delay && [$iterm getInst] != $root } {
        $iterm disconnect
        $iterm connect [fhs_output_net $delay]
      }
    }
  }
  incr added
  lassign [fhs_arrivals] top partitions
}
utl::info FLW 73 [format "clock arrival after %d delay buffers: top registers %.1f ps, partition registers %.1f ps" $added $top $partitions]
report_clock_latency -clock clk -include_internal_latency
global_connect

# GRANT RESERVE
# The grant must keep FHS_GRANT_RESERVE of setup slack at the slow corner for
# the A1 spare flop that takes the place of the priority tie. The gates that
# the tie drives, through its inverter, carry the grant; paths through them
# get a max delay that much under the period, so that setup repair leaves the
# reserve and hold repair does not take it. The sign-off constraints keep the
# plain period. The gates behind the tie's copies are constant here; the
# timing ECO on the routed top keeps the reserve on them (priority_free.tcl).
set tie [get_cells -hierarchical *u_priority*]
if { [llength $tie] != 1 } {
  utl::error FLW 76 "Expected one priority tie cell, found [llength $tie]."
}
set grant_pins {}
set tie_net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
foreach load [get_pins -of_objects $tie_net -filter "direction == input"] {
  set inverted [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
  foreach gate_input [get_pins -of_objects $inverted -filter "direction == input"] {
    lappend grant_pins {*}[get_pins -of_objects [get_cells -of_objects $gate_input] -filter "direction == output"]
  }
}
# A1 takes the tie's place with a spare flop and keeps the inverter behind
# it, so the repairs after the tree and at global route must leave both.
# In other placements than the landed one their buffer removal took both
# out; they stay untouched to the end of the hold repair at global route
# (global_route_hold.tcl).
set_dont_touch $tie
set_dont_touch [get_cells -of_objects [get_pins -of_objects $tie_net -filter "direction == input"]]
set period [get_property [get_clocks clk] period]
set_max_delay [expr {$period - $::env(FHS_GRANT_RESERVE)}] -through $grant_pins
utl::info FLW 77 "Grant reserve of $::env(FHS_GRANT_RESERVE) ps through [llength $grant_pins] gates: [lmap pin $grant_pins {get_full_name $pin}]"

# The rest as in a partition: timing repair with the tree in place
source [file join $::env(FHS_TOP_DIR) .. common cts_after.tcl]
report_checks -through $grant_pins -path_delay max -format end
