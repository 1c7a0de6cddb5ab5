# Supply bumps over the block: one square array, VDD and VSS alternating in
# both directions, and only bumps whose footprint lies inside the die. The
# drop analysis takes each partition's current in at the centre line of its
# supply pins.
# The pitch is the largest at or under FHS_BUMP_PITCH that divides the
# distance between the slice columns' centre lines, and gather's centre line
# lies midway. The columns stand half a pitch off those lines: a column on a
# line put one net's bump over gather, which spans a single row, and left the
# other net's a whole pitch away (2.11% on VDD); half a pitch off, both nets
# have a bump either side.
# centre lines of the partitions' supply pins, one a column of slices
proc fhs_pin_centres {} {
  set centres {}
  dict for {name inst} [fhs_partitions] {
    set pins [[$inst findITerm VDD] getBBox]
    lappend centres [format %.3f [expr {[ord::dbu_to_microns [expr {[$pins xMin] + [$pins xMax]}]] / 2.0}]]
  }
  return [lsort -real -unique $centres]
}

proc fhs_bump_pitch {} {
  set centres [fhs_pin_centres]
  set span [expr {[lindex $centres end] - [lindex $centres 0]}]
  return [expr {$span / ceil($span / $::env(FHS_BUMP_PITCH))}]
}

proc fhs_bumps {die_w die_h} {
  set pitch [fhs_bump_pitch]
  set half [expr {$::env(FHS_BUMP_SIZE) / 2.0}]
  set first_x [expr {[lindex [fhs_pin_centres] 0] + $pitch / 2.0}]
  set first_x [expr {$first_x - floor(($first_x - $half) / $pitch) * $pitch}]
  set rows [expr {int(floor(($die_h - 2 * $half) / $pitch)) + 1}]
  set first_y [expr {($die_h - ($rows - 1) * $pitch) / 2.0}]
  set bumps {}
  for {set column 0} {$first_x + $column * $pitch + $half <= $die_w} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}]]
    }
  }
  return $bumps
}

# Centres of the M9 straps of one net: VSS at FHS_M9_OFFSET and VDD half a
# pitch further, as the grid lays them.
proc fhs_m9_centres {net die_w} {
  set pitch $::env(FHS_M9_PITCH)
  set first [expr {$::env(FHS_M9_OFFSET) + ($net == "VDD" ? $pitch / 2.0 : 0.0)}]
  set centres {}
  for {set x $first} {$x + $::env(FHS_M9_WIDTH) / 2.0 <= $die_w} {set x [expr {$x + $pitch}]} {
    lappend centres $x
  }
  return $centres
}

# Feed points for sign-off: three along each M9 strap of the bump's net that
# runs under its footprint
proc fhs_write_sources {die_w die_h file_name} {
  set half [expr {$::env(FHS_BUMP_SIZE) / 2.0}]
  set step [expr {$half * 0.75}]
  set points [dict create VDD {} VSS {}]
  foreach bump [fhs_bumps $die_w $die_h] {
    lassign $bump net x y
    foreach strap [fhs_m9_centres $net $die_w] {
      if { abs($strap - $x) > $half } {
        continue
      }
      foreach dy [list [expr {-$step}] 0 $step] {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
      }
    }
  }
  set out [open $file_name w]
  puts $out "\[power.sources\]"
  foreach net {VDD VSS} {
    puts $out "$net = \[[join [dict get $points $net] {, }]\]"
  }
  close $out
  utl::info FLW 30 [format "Supply sources for %d bumps at a %.3f um pitch written to %s." \
    [llength [fhs_bumps $die_w $die_h]] [fhs_bump_pitch] $file_name]
}
