# PARTITION METAL IN THE PIN CUTOUTS
# Each partition's abstract lists the partition's own wires and vias that lie
# in the cutouts around its pins, where the top would otherwise route onto
# them (flow/common/abstract.tcl). The placer reads blockages too, and with
# those shapes in the views the top's placement and tree moved (top-11 took
# 9,668 hold buffers against top-9's 4,487 and did not route), so the top
# places from views without them and adds them to the masters here, before
# global routing. The masters then equal the partitions' full abstracts.
set db [ord::get_db]
set tech [$db getTech]
foreach view [split $::env(FHS_PARTITION_VIEWS)] {
  set master [$db findMaster [file tail $view]]
  if { $master == "NULL" } {
    utl::error FLW 980 "no master [file tail $view] in the design"
  }
  set added 0
  set stream [open ${view}_cutout_metal.txt]
  while { [gets $stream line] >= 0 } {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" || [llength $line] != 5 } {
      utl::error FLW 981 "unreadable line in ${view}_cutout_metal.txt: $line"
    }
    odb::dbBox_create $master $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    incr added
  }
  close $stream
  utl::info FLW 982 "$added shapes of [file tail $view]'s metal added to its blockages"
}
