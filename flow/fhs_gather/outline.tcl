source [file join [file dirname [info script]] .. common dont_use.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Synthesized cells and the vector stores, as the netlist was read
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $width * $height }]
    set macro_height [expr { max($macro_height, $height) }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}

# CORE
# As low as the upright stores allow, in whole rows, and as wide as the start
# utilization then asks, in whole sites.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_height [expr { ceil($macro_height / $row_height - 1e-6) * $row_height }]
set core_area [expr { ($cell_area + $macro_area) / $::env(START_UTILIZATION) }]
set core_width [expr { round($core_area / $core_height / $site_width) * $site_width }]

set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 905 [format "cells %.1f um2 and stores %.1f um2 at %.0f%%: core %.2f x %.2f um, outline %.2f x %.2f um" \
  $cell_area $macro_area [expr { 100 * $::env(START_UTILIZATION) }] $core_width $core_height $die_width $die_height]
