# GATHER'S STATUS BIT, TIMED AS A1 DRIVES IT
# A0 ties gather's reserved STATUS output (spare_out[0]) low inside gather,
# so gather's timing view gives that pin no arc and the top's path from it,
# 108 um up the spine to the register file's read data, is untimed in A0.
# In A1 the sticky bit drives the pin, and that path missed setup by 7.1 ps
# at the slow corner through cells that no repair had sized. While the
# routed top's timing ECO sizes cells, the top's net leaves gather's pin
# for a port of the ECO's own at the pin's place, with the arrival that
# gather's A1 view gives (FHS_STATUS_ARRIVAL after the mean clock arrival),
# and joins the pin again before the cells are legalized.

proc fhs_free_status {} {
  global fhs_status_net
  set block [ord::get_db_block]
  set iterm [[$block findInst u_gather] findITerm {spare_out[0]}]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 997 "u_gather/spare_out\[0\] has no net"
  }
  set fhs_status_net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  set port [odb::dbBTerm_create $fhs_status_net fhs_status_free]
  $port setIoType INPUT
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus PLACED
  fhs_status_constraints
  utl::info FLW 998 "gather's status output free on net [$fhs_status_net getName]"
}

# Its hold is timed in A1.
proc fhs_status_constraints {} {
  set port [get_ports fhs_status_free]
  set_input_delay {*}[at_mean_arrival clk] -max $::env(FHS_STATUS_ARRIVAL) $port
  set_input_delay {*}[at_mean_arrival clk] -min $::env(FHS_STATUS_ARRIVAL) $port
  set_false_path -hold -from $port
}

proc fhs_tie_status {} {
  global fhs_status_net
  set block [ord::get_db_block]
  odb::dbBTerm_destroy [$block findBTerm fhs_status_free]
  [[$block findInst u_gather] findITerm {spare_out[0]}] connect $fhs_status_net
  utl::info FLW 999 "gather's status output joined to net [$fhs_status_net getName] again"
}
