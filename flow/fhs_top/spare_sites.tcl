# Spare groups stand on the centre line of each channel and ring. A grid
# over the whole die put most of its points on the partitions, where they
# moved to a partition's edge and doubled up. Along a strip of half width h
# the groups stand at most 2 * sqrt(r^2 - h^2) apart, which keeps every point
# of the strip within r of one; r leaves 1.5 um of the reach to legalization.
source $::env(FHS_TOP_DIR)/geometry.tcl
global fhs
fhs_geometry

set reach_um [expr {$::env(SPARE_REACH) - 1.5}]
set half_group [expr {$::env(SPARE_GROUP_WIDTH) / 2.0}]

# strips as {name axis from to centre half_width}; axis is the run's direction
set strips [list \
  [list west y 0.0 $fhs(die_h) [expr {$fhs(west_x) / 2.0}] [expr {$fhs(west_x) / 2.0}]] \
  [list east y 0.0 $fhs(die_h) [expr {($fhs(east_x) + $fhs(die_w)) / 2.0}] [expr {$fhs(east_ring) / 2.0}]] \
  [list north x $fhs(west_x) $fhs(east_x) [expr {($fhs(north_y) + $fhs(die_h)) / 2.0}] [expr {($fhs(die_h) - $fhs(north_y)) / 2.0}]] \
  [list middle x $fhs(west_x) $fhs(east_x) [expr {($fhs(middle_y0) + $fhs(middle_y1)) / 2.0}] [expr {$fhs(cy) / 2.0}]] \
  [list gather x $fhs(west_x) $fhs(east_x) [expr {($fhs(gather_top) + $fhs(lower_y)) / 2.0}] [expr {$fhs(cy) / 2.0}]] \
  [list spine_lower y $fhs(lower_y) $fhs(middle_y0) [expr {($fhs(spine_x0) + $fhs(spine_x1)) / 2.0}] [expr {$fhs(cx) / 2.0}]] \
  [list spine_upper y $fhs(middle_y1) $fhs(north_y) [expr {($fhs(spine_x0) + $fhs(spine_x1)) / 2.0}] [expr {$fhs(cx) / 2.0}]]]

set spare_sites {}
foreach strip $strips {
  lassign $strip name axis from to centre half
  if { $half >= $reach_um } {
    utl::error FLW 61 "Strip $name is too wide for one line of spare groups."
  }
  set spacing [expr {2.0 * sqrt($reach_um ** 2 - $half ** 2)}]
  set count [expr {int(ceil(($to - $from) / $spacing))}]
  set step [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$from + ($i + 0.5) * $step}]
    lassign [expr {$axis == "x" ? [list $along $centre] : [list $centre $along]}] x y
    lappend spare_sites [list spare_${name}_$i [expr {$x - $half_group}] [expr {$y - 0.3}]]
  }
}
utl::info FLW 62 "[llength $spare_sites] spare group sites along the channels and rings"
