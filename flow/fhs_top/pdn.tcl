source $::env(FHS_TOP_DIR)/geometry.tcl
source $::env(FHS_TOP_DIR)/bumps.tcl
global fhs
fhs_geometry

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# rails in the channels rise straight to the M7 straps; M8 and M9 carry the
# mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Every M7 strap in a channel stacks vias down to each M2 rail that it
# crosses. A stack closes the M4 and M6 tracks at the rails, which are closed
# already by the stack before it, so a denser pitch costs the horizontal
# routes little. At 17.28 um the write queues in the middle channel lost
# 17 mV along their rails; at 8.64 um a quarter of that. The rails of a
# vertical channel run across it, so each net also gets a strap near either
# edge of such a channel where the pitch leaves none within FHS_RAIL_REACH:
# a cell at the west edge hung 9.4 um of rail from its VDD strap.
set m7_pitch [expr {$::env(FHS_M7_PITCH)}]
set m7_width $::env(FHS_M7_WIDTH)
set m7_offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
set firsts [dict create VSS $m7_offset VDD [expr {$m7_offset + $m7_pitch / 2.0}]]
set inset [dict create VSS 0.7 VDD 1.5]
set clearance [expr {$m7_width + 0.2}]
# whether a strap of the pattern from first lies in x0 to x1 within distance of x
proc fhs_near {x first pitch distance x0 x1} {
  for {set strap [expr {$first + ceil(($x0 - $first) / $pitch) * $pitch}]} {$strap <= $x1} {set strap [expr {$strap + $pitch}]} {
    if { abs($strap - $x) <= $distance } {
      return 1
    }
  }
  return 0
}
set channels [list 0.0 $fhs(west_x) $fhs(spine_x0) $fhs(spine_x1) $fhs(east_x) $fhs(die_w)]
foreach {x0 x1} $channels {
  foreach net {VSS VDD} other {VDD VSS} {
    foreach x [list [expr {$x0 + [dict get $inset $net]}] [expr {$x1 - [dict get $inset $net]}]] {
      if { [fhs_near $x [dict get $firsts $net] $m7_pitch $::env(FHS_RAIL_REACH) $x0 $x1] \
             || [fhs_near $x [dict get $firsts $other] $m7_pitch $clearance $x0 $x1] } {
        continue
      }
      add_pdn_stripe -grid top -layer M7 -width $m7_width -nets $net \
        -pitch $m7_pitch -offset $x -number_of_straps 1
      utl::info FLW 6 "M7 strap of $net added at $x um in the channel $x0 to $x1 um."
    }
  }
}

# M8 and M9 straps of each net alternate; the offset is the centre of the
# first VSS strap and VDD lies half a pitch further.
foreach layer {M8 M9} {
  set width $::env(FHS_${layer}_WIDTH)
  set pitch $::env(FHS_${layer}_PITCH)
  add_pdn_stripe -grid top -layer $layer -width $width -spacing [expr {$pitch / 2.0 - $width}] \
    -pitch $pitch -offset $::env(FHS_${layer}_OFFSET)
}
if { [info exists ::env(FHS_BUMPS_TOML)] } {
  fhs_write_sources $fhs(die_w) $fhs(die_h) $::env(FHS_BUMPS_TOML)
}

# cut pitches keep V6 at 45 nm and V8 clear of the stream-out rule
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# Over each partition the M7 straps cross every M6 supply pin at the M9
# pitch and stand under the M9 straps of their own net, so that a pin's
# current rises through one stack of vias and a short run of M7 to the
# mesh. Over a slice's spine strip, which the returns need, they stand at
# FHS_STRIP_M7_PITCH. The drop analysis takes each supply pin's current in
# at the pin's centre, so a VSS and a VDD strap stand either side of the
# partition's centre line, FHS_CENTRE_GAP apart: from the pitch alone one
# net's strap could be 2.4 um off, and that run of M6 pin took 12 mV of a
# slice's drop.
set m9_pitch $::env(FHS_M9_PITCH)
set m7_width $::env(FHS_PARTITION_M7_WIDTH)
set centre_offset [expr {($m7_width + $::env(FHS_CENTRE_GAP)) / 2.0}]
set centre_clearance [expr {$centre_offset + $m7_width + $::env(FHS_CENTRE_GAP)}]
proc fhs_partition_straps {name x_from x_to pitch} {
  global m9_pitch m7_width
  set base [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getBBox] xMin]]
  set first [expr {$::env(FHS_M9_OFFSET) + ceil(($x_from - $::env(FHS_M9_OFFSET)) / $pitch) * $pitch}]
  set count [expr {int(floor(($x_to - $m9_pitch / 2.0 - $first) / $pitch)) + 1}]
  if { $count < 1 } {
    return
  }
  add_pdn_stripe -grid grid_$name -layer M7 -width $m7_width -spacing [expr {$m9_pitch / 2.0 - $m7_width}] \
    -pitch $pitch -offset [expr {$first - $base}] -number_of_straps $count
}

dict for {name inst} [fhs_partitions] {
  define_pdn_grid -name grid_$name -voltage_domains CORE -macro -instances $name \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid grid_$name -layers {M7 M8}

  # the reach and centre of the supply pins, found on the master
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set pins [[$inst findITerm VDD] getBBox]
  set pin_x0 [ord::dbu_to_microns [$pins xMin]]
  set pin_x1 [ord::dbu_to_microns [$pins xMax]]
  set centre [expr {($pin_x0 + $pin_x1) / 2.0}]
  foreach {net side} {VSS -1 VDD 1} {
    add_pdn_stripe -grid grid_$name -layer M7 -width $m7_width -nets $net -pitch $m9_pitch \
      -offset [expr {$centre + $side * $centre_offset - $x0}] -number_of_straps 1
  }

  # the rest at the M9 pitch, and sparser over a slice's spine strip, which
  # R0 and MX put on the east side and MY and R180 on the west
  set ranges [list $pin_x0 $m9_pitch $pin_x1]
  if { [[$inst getMaster] getName] == "fhs_slice" } {
    set strip $::env(FHS_SPINE_STRIP)
    if { [$inst getOrient] in {R0 MX} } {
      set ranges [list $pin_x0 $m9_pitch [expr {$x1 - $strip}] $::env(FHS_STRIP_M7_PITCH) $pin_x1]
    } else {
      set ranges [list $pin_x0 $::env(FHS_STRIP_M7_PITCH) [expr {$x0 + $strip}] $m9_pitch $pin_x1]
    }
  }
  for {set i 0} {$i + 2 < [llength $ranges]} {incr i 2} {
    lassign [lrange $ranges $i [expr {$i + 2}]] from pitch to
    if { $from < $centre && $to > $centre } {
      fhs_partition_straps $name $from [expr {$centre - $centre_clearance}] $pitch
      fhs_partition_straps $name [expr {$centre + $centre_clearance}] $to $pitch
    } else {
      fhs_partition_straps $name $from $to $pitch
    }
  }
}
