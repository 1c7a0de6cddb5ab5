# The timing ECO on the routed top times the paths that A1 opens: the
# priority's loads are free of their ties (priority_free.tcl), and the top's
# wire from gather's status output leaves gather's pin for a port of the
# ECO's (status_free.tcl), while cells are sized; both are joined again
# before the cells are legalized.
source $::env(FHS_TOP_DIR)/priority_free.tcl
source $::env(FHS_TOP_DIR)/status_free.tcl
proc eco_before_repair {} {
  set reserve [fhs_free_priority]
  fhs_free_status
  report_checks -through $reserve -path_delay max -format end
  report_checks -from [get_ports fhs_status_free] -path_delay max -format end
}
proc eco_after_repair {} {
  fhs_tie_status
  fhs_tie_priority
}
