# One more spare group where the spine crosses the middle channel, inside
# the arbiter's cluster, so that a change to the grant finds its flop and
# gates beside the hub. It holds SPARE_HUB_COPIES copies of the unit, so
# that the A1 arbitration change (a flop, and its XOR from an AO22 and
# inverters) fits in this group alone.
source $::env(FHS_TOP_DIR)/geometry.tcl
global fhs
fhs_geometry

lassign $fhs(hub) hub_x0 hub_y0 hub_x1 hub_y1
set x [ord::microns_to_dbu [expr {$hub_x0 + 1.0}]]
set y [ord::microns_to_dbu [expr {($hub_y0 + $hub_y1) / 2.0}]]

set tie [odb::dbInst_create $block $tie_master spare_hub_tie]
set tie_net [odb::dbNet_create $block spare_hub_low]
[$tie findITerm L] connect $tie_net
set members [list $tie]
for {set copy 0} {$copy < $::env(SPARE_HUB_COPIES)} {incr copy} {
  foreach kind $unit {
    set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$flavor] spare_hub_${kind}_$copy]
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
set offset 0
foreach inst $members {
  $inst setLocation [expr {$x + $offset}] $y
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [[$inst getMaster] getWidth]}]
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
global_connect
utl::info FLW 60 "spare group at the hub: [llength $members] cells"
