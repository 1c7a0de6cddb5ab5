# Revision A1 of gather: a sticky bit that the vector clamp sets and a read
# of STATUS clears, driving spare_out[0], from spare cells of the routed A0.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START_DB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set before [eco_record_cells]
global_route -start_incremental

# SIGNALS
# The clamp flags keep their RTL names. Their inverted outputs feed a NAND2,
# which gives the OR of the two flags.
set clamp_forward [eco_inst {u_vectors.st_clamp[0]$_DFF_P_}]
set clamp_backward [eco_inst {u_vectors.st_clamp[1]$_DFF_P_}]
set strobe [[$block findBTerm {spare_in[0]}] getNet]
set status [[$block findBTerm {spare_out[0]}] getNet]
set tie [eco_driver $status]
if { $tie == "NULL" || ![string match TIELO* [[$tie getMaster] getName]] } {
  eco_fail "spare_out\[0\] is not tied low"
}

# SPARES
# The flop and its gates come from the group nearest to the spare ports,
# which lie in the middle of the north edge, so that the strobe and the
# status bit stay short inside their port budgets. The NAND2 of the clamp
# flags comes from the group beside the clamp flags near the west edge, so
# that a single net crosses the block, with a whole cycle for it.
set ports [eco_mean [list [eco_port_point {spare_in[0]}] [eco_port_point {spare_out[0]}]]]
set flop [eco_nearest_spare SDFHx1 $ports {}]
set taken [list $flop]
foreach kind {INVx1 NOR2x1 AO22x1} {
  set gate($kind) [eco_nearest_spare $kind [eco_centre $flop] $taken]
  lappend taken $gate($kind)
}
# The strobe enters from a port whose hold budget starts at the clock edge,
# and A0 gave it no hold buffer because nothing read it. The change may add
# no cell, so four spare inverters of the flop's group delay it instead.
set delays {}
foreach stage {1 2 3 4} {
  set inverter [eco_nearest_spare INVx1 [eco_centre $flop] $taken]
  lappend delays $inverter
  lappend taken $inverter
}
set flags [eco_mean [list [eco_centre $clamp_forward] [eco_centre $clamp_backward]]]
set gate(NAND2x1) [eco_nearest_spare NAND2x1 $flags $taken]
lappend taken $gate(NAND2x1)
# The NAND2's one net to the flop's group runs across the block, over
# 100 um: driven by the NAND2 alone its slew at the far end was 364 ps at
# the slow corner, over the 320 ps limit. Two spare inverters from the
# group nearest the middle of the run repeat it.
set middle [eco_mean [list [eco_centre $gate(NAND2x1)] [eco_centre $flop]]]
set repeat_first [eco_nearest_spare INVx1 $middle $taken]
lappend taken $repeat_first
set repeat_second [eco_nearest_spare INVx1 [eco_centre $repeat_first] $taken]
lappend taken $repeat_second
set reset [eco_reset_near [eco_inst {reset_n$_DFF_P_}] [eco_centre $flop]]

# REWIRING
# The flop holds the bit and its QN the complement:
#   spare_out[0] = ~QN
#   next = reset_n & (clamp | (bit & ~strobe)), the strobe through the delay
set held [eco_pin_net $flop QN]
set clamp [eco_new_net a1_clamp_any]
set kept [eco_new_net a1_clamp_kept]
set next [eco_new_net a1_clamp_next]

eco_disconnect $tie L
set delayed $strobe
foreach inverter $delays stage {1 2 3 4} {
  set stage_net [eco_new_net a1_strobe_$stage]
  eco_connect $inverter A $delayed
  eco_connect $inverter Y $stage_net
  set delayed $stage_net
}
eco_connect $gate(INVx1) A $held
eco_connect $gate(INVx1) Y $status
eco_connect $gate(NAND2x1) A [eco_pin_net $clamp_forward QN]
eco_connect $gate(NAND2x1) B [eco_pin_net $clamp_backward QN]
eco_connect $gate(NAND2x1) Y [set clamp_near [eco_new_net a1_clamp_near]]
eco_connect $repeat_first A $clamp_near
eco_connect $repeat_first Y [set clamp_low [eco_new_net a1_clamp_low]]
eco_connect $repeat_second A $clamp_low
eco_connect $repeat_second Y $clamp
eco_connect $gate(NOR2x1) A $held
eco_connect $gate(NOR2x1) B $delayed
eco_connect $gate(NOR2x1) Y $kept
eco_connect $gate(AO22x1) A1 $reset
eco_connect $gate(AO22x1) A2 $clamp
eco_connect $gate(AO22x1) B1 $reset
eco_connect $gate(AO22x1) B2 $kept
eco_connect $gate(AO22x1) Y $next
eco_connect $flop D $next

# ROUTING
# Every other net's wire is held, so that the change moves no wire it does
# not join (eco_route); the route moved 19 to 21 nets without the hold.
eco_route 1 $taken
eco_check_cells $before
eco_write
