source $::env(FHS_TOP_DIR)/geometry.tcl
global fhs
fhs_geometry

# PARTITIONS
# place_macro puts each mirrored copy with its pins on the top's tracks. A
# copy whose M3 and M5 pins cannot both meet the top's tracks is placed as it
# stands, and its pins are reported off track.
proc fhs_place {inst x y orient} {
  set name [$inst getName]
  $inst setPlacementStatus PLACED
  if { [catch { place_macro -macro_name $name -location [list $x $y] -orientation $orient } message] } {
    utl::warn FLW 5 "$name $orient not on the top's tracks: $message"
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  $inst setPlacementStatus FIRM
}

dict for {name inst} [fhs_partitions] {
  if { ![info exists fhs($name)] } {
    utl::error FLW 2 "Partition $name has no place in the floorplan."
  }
  fhs_place $inst {*}$fhs($name)
}

# CHANNELS BETWEEN PARTITIONS
# place_macro may move a copy by a few tens of nm to reach the tracks, which
# can take the channel between two partitions past FHS_CHANNEL. The partition
# on the far side of such a channel is asked for again, nearer by the excess
# and then by a further half M3 pitch each time, until its pins' track
# position fits inside the limit.
proc fhs_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# the channel from a to b, with the axis along which b lies beyond a
proc fhs_channel {a b} {
  lassign [fhs_box $a] ax0 ay0 ax1 ay1
  lassign [fhs_box $b] bx0 by0 bx1 by1
  if { $bx0 >= $ax1 && min($ay1, $by1) > max($ay0, $by0) } {
    return [list x [expr {$bx0 - $ax1}]]
  }
  if { $by0 >= $ay1 && min($ax1, $bx1) > max($ax0, $bx0) } {
    return [list y [expr {$by0 - $ay1}]]
  }
  return {}
}

set limit [expr {double($::env(FHS_CHANNEL))}]
set step [expr {[[[ord::get_db_tech] findLayer M3] getPitch] / 2.0 / [ord::microns_to_dbu 1.0]}]
set partitions [fhs_partitions]
dict for {name_a a} $partitions {
  dict for {name_b b} $partitions {
    set channel [fhs_channel $a $b]
    if { $channel == {} || [lindex $channel 1] > 2 * $limit } {
      continue
    }
    lassign $channel axis width
    lassign $fhs($name_b) x y orient
    set pull [expr {$width - $limit}]
    for {set try 0} {$width > $limit + 1e-6 && $try < 12} {incr try} {
      if { $axis == "x" } {
        fhs_place $b [expr {$x - $pull}] $y $orient
      } else {
        fhs_place $b $x [expr {$y - $pull}] $orient
      }
      lassign [fhs_channel $a $b] axis width
      set pull [expr {$pull + $step}]
    }
    if { $width > $limit + 1e-6 } {
      utl::error FLW 8 [format "Channel from %s to %s is %.3f um, over %g um, on every track position tried." \
        $name_a $name_b $width $limit]
    }
    utl::info FLW 9 [format "Channel from %s to %s: %.3f um." $name_a $name_b $width]
  }
}

source $::env(FHS_TOP_DIR)/pins.tcl
