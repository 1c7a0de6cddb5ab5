# PARTITION METAL IN THE PIN CUTOUTS
# Each partition's abstract lists the partition's own wires and vias that lie
# in the cutouts around its pins, where the top would otherwise route onto
# them (flow/common/abstract.tcl). The placer reads blockages too, and with
# those shapes in the views the top's placement and tree moved (top-11 took
# 9,668 hold buffers against top-9's 4,487 and did not route), so the top
# places from views without them and adds them to the masters here, before
# global routing. The list also holds, marked "stub", a blockage on each
# pin's track past its inner end, which keeps the top's metal on that track
# to the pin end; the stubs stand for no metal and are in no abstract, so
# the masters then equal the partitions' full abstracts and the stubs.
set db [ord::get_db]
set tech [$db getTech]
foreach view [split $::env(FHS_PARTITION_VIEWS)] {
  set master [$db findMaster [file tail $view]]
  if { $master == "NULL" } {
    utl::error FLW 980 "no master [file tail $view] in the design"
  }
  set added 0
  set stubs 0
  set stream [open ${view}_cutout_metal.txt]
  while { [gets $stream line] >= 0 } {
    lassign $line layer_name x1 y1 x2 y2 kind
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" || !([llength $line] == 5 || ([llength $line] == 6 && $kind == "stub")) } {
      utl::error FLW 981 "unreadable line in ${view}_cutout_metal.txt: $line"
    }
    odb::dbBox_create $master $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    if { $kind == "stub" } {
      incr stubs
    } else {
      incr added
    }
  }
  close $stream
  if { $stubs == 0 } {
    utl::error FLW 983 "${view}_cutout_metal.txt lists no stub past a pin end"
  }
  utl::info FLW 982 "$added shapes of [file tail $view]'s metal and $stubs stubs past its pin ends added to its blockages"
}
