set block [ord::get_db_block]
set db [ord::get_db]
set flavor $::env(SPARE_FLAVOR)
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]

# GROUP
set unit [list SDFHx1 NAND2x1 NOR2x1 INVx1 AO22x1]
set unit_area 0
foreach kind $unit {
  set master [$db findMaster ${kind}_ASAP7_75t_$flavor]
  set unit_area [expr { $unit_area + [$master getWidth] * [$master getHeight] }]
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavor]

# AREA
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macros [$inst getBBox]
  } elseif { ![$master isFiller] && [$master getType] == "CORE" } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}

# SITES
# Groups sit at the centres of cells of a grid whose half diagonal is at
# most the reach, unless the level's own script (SPARE_SITES_TCL) gives
# the sites as spare_sites, a list of {name x y} with x and y in microns.
set sites {}
if { [info exists ::env(SPARE_SITES_TCL)] } {
  source $::env(SPARE_SITES_TCL)
  foreach site $spare_sites {
    lassign $site name x y
    lappend sites [list $name [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }
} else {
  set core [$block getCoreArea]
  set pitch [expr { $reach * sqrt(2.0) }]
  set columns [expr { int(ceil([$core dx] / $pitch)) }]
  set rows [expr { int(ceil([$core dy] / $pitch)) }]
  set step_x [expr { [$core dx] / double($columns) }]
  set step_y [expr { [$core dy] / double($rows) }]
  set margin [ord::microns_to_dbu 3.0]
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { int([$core xMin] + ($column + 0.5) * $step_x) }]
      set y [expr { int([$core yMin] + ($row + 0.5) * $step_y) }]

      # A point on a macro moves to the nearest of its sides.
      foreach box $macros {
        if { $x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin \
               || $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin } {
          continue
        }
        set moves [list \
          [list [expr { $x - [$box xMin] + $margin }] [expr { [$box xMin] - $margin }] $y] \
          [list [expr { [$box xMax] + $margin - $x }] [expr { [$box xMax] + $margin }] $y] \
          [list [expr { $y - [$box yMin] + $margin }] $x [expr { [$box yMin] - $margin }]] \
          [list [expr { [$box yMax] + $margin - $y }] $x [expr { [$box yMax] + $margin }]]]
        set inside {}
        foreach move $moves {
          lassign $move distance mx my
          if { $mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax] } {
            lappend inside $move
          }
        }
        lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
      }
      lappend sites [list spare_${row}_${column} $x $y]
    }
  }
}

# COPIES
# On the level's own sites the share is met by all groups together: each
# takes the same number of copies of the unit or one more, and copies that
# the level places in a group of its own (SPARE_HUB_COPIES) are counted in.
# One count rounded alike for every group, as on the grid of a partition,
# missed the top's share by up to half a copy a group.
set groups [llength $sites]
set reserved [expr { [info exists ::env(SPARE_HUB_COPIES)] ? $::env(SPARE_HUB_COPIES) : 0 }]
if { [info exists ::env(SPARE_SITES_TCL)] } {
  set total [expr { max($groups, int(round($::env(SPARE_SHARE) * $cell_area / $unit_area)) - $reserved) }]
} else {
  set total [expr { $groups * max(1, int(round($::env(SPARE_SHARE) * $cell_area / ($groups * $unit_area)))) }]
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [$block findNet scan_en]
set row_height [$tie_master getHeight]
set group_width [expr { [info exists ::env(SPARE_GROUP_WIDTH)] ? [ord::microns_to_dbu $::env(SPARE_GROUP_WIDTH)] : 0 }]

set placed 0
set index 0
foreach site $sites {
  lassign $site group x y
  set copies [expr { ($index + 1) * $total / $groups - $index * $total / $groups }]
  incr index
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  for { set copy 0 } { $copy < $copies } { incr copy } {
    foreach kind $unit {
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$flavor] ${group}_${kind}_$copy]
      # Inputs tied low; flops on the clock and the scan enable
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend members $inst
    }
  }

  # Rows of cells from the site to the right, no wider than
  # SPARE_GROUP_WIDTH where the level sets it. The gates are kept by
  # dont_touch; the flops stay free, because the tree builder stops at a
  # flop under dont_touch.
  set offset 0
  set lift 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if { $group_width > 0 && $offset > 0 && $offset + $width > $group_width } {
      set offset 0
      incr lift $row_height
    }
    $inst setLocation [expr { $x + $offset }] [expr { $y + $lift }]
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + $width }]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }
  incr placed [llength $members]
}

# Supplies by the rules that the power grid left in the database
global_connect

utl::info FLW 931 "spare groups: $groups, $total copies of the unit among them, $placed cells"
utl::info FLW 932 [format "spare area %.1f um2, %.2f%% of %.0f um2 of cells" \
  [expr { $total * $unit_area / double([ord::microns_to_dbu 1])**2 }] \
  [expr { 100.0 * $total * $unit_area / $cell_area }] \
  [expr { $cell_area / double([ord::microns_to_dbu 1])**2 }]]
