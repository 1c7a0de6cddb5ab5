FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FHS_TOP_DIR := $(FLOW_DIR)/fhs_top
FHS_ROOT := $(abspath $(FLOW_DIR)/..)
export FHS_TOP_DIR

export DESIGN_NAME = fhs_top
export LEVEL_MACROS =

include $(FLOW_DIR)/common/floorplan.mk
include $(FLOW_DIR)/common/place.mk
include $(FLOW_DIR)/common/cts.mk
include $(FLOW_DIR)/common/route.mk
include $(FLOW_DIR)/common/final.mk

# PARTITIONS
# hardened views of the partitions, read as macros with one Liberty a corner
FHS_SLICE_VIEW ?= $(FHS_ROOT)/build/fhs_slice/fhs_slice
FHS_GATHER_VIEW ?= $(FHS_ROOT)/build/fhs_gather/fhs_gather
FHS_PARTITION_VIEWS = $(FHS_SLICE_VIEW) $(FHS_GATHER_VIEW)
# placed from views without the partitions' metal in their pin cutouts,
# which joins the masters before global routing (partition_metal.tcl)
export FHS_PARTITION_VIEWS
export ADDITIONAL_LEFS = $(addsuffix _place.lef,$(FHS_PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(FHS_PARTITION_VIEWS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(FHS_PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(FHS_PARTITION_VIEWS))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(addsuffix _typical.lib,$(FHS_PARTITION_VIEWS))
export ADDITIONAL_GDS = $(FHS_ROOT)/build/fhs_slice/final.gds $(FHS_ROOT)/build/fhs_gather/final.gds

# FLOORPLAN
# The outline follows the abstracts; channels between partitions at most
# 12 um. The east ring holds the two pixel queues (4,096 flops) beside the
# pixel ports, and is wider than the channels: at 24 um the rows beside
# gather's pixel pins overflowed at global routing.
export FHS_CHANNEL = 12
export FHS_EAST_RING = 30
export PRE_FLOORPLAN_TCL = $(FHS_TOP_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FHS_TOP_DIR)/footprint.tcl
export MACRO_PLACEMENT_TCL =
export TAPCELL_TCL = $(FHS_TOP_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.5 0.5

# POWER GRID
# M7 straps in the channels for the top's own rails; over the partitions at
# the M9 pitch under the M9 straps of their own net, and at twice that over
# the slices' 24 um spine strips, which the returns need. M8 and M9 carry the
# mesh. Widths, pitches and the bump pitch follow from the partitions'
# currents as the plan derives them.
export PDN_TCL = $(FHS_TOP_DIR)/pdn.tcl
export FHS_SPINE_STRIP = 24
export FHS_M7_WIDTH = 0.288
export FHS_M7_PITCH = 8.64
export FHS_RAIL_REACH = 6
export FHS_PARTITION_M7_WIDTH = 0.544
# between the VSS and VDD straps on a partition's centre line; at 0.1 um the
# grid left the VDD strap out
export FHS_CENTRE_GAP = 0.2
export FHS_STRIP_M7_PITCH = 12
export FHS_M8_WIDTH = 0.49
export FHS_M8_PITCH = 1.62
export FHS_M8_OFFSET = 0.5
export FHS_M9_WIDTH = 2.0
export FHS_M9_PITCH = 6
export FHS_M9_OFFSET = 1.5
# supply bumps at most 40 um apart, VDD and VSS alternating, 18 um
# footprints, each over three M9 straps of its net
export FHS_BUMP_PITCH = 40
export FHS_BUMP_SIZE = 18
export FHS_BUMPS_TOML = $(LEVEL_BUILD_DIR)/bumps.toml
export SUPPLY_PIN_LAYER = M9

# DROP ESTIMATE
# make ir feeds the grid at the bumps and loads each partition with its
# power at the workload: the slice's own sign-off figure of 67.9 mW plus
# 4.7 mW for its 3.1 mW of logic at 2.5 times its present size, and
# gather's 31.5 mW.
export SUPPLY_LAYER_RC_TCL = $(FHS_TOP_DIR)/layer_rc.tcl
export IR_SOURCES = $(FHS_BUMPS_TOML)
export IR_SOURCE_SIZE = 1.0
export PARTITION_POWER_MW = fhs_slice 72.6 fhs_gather 31.5

# PLACEMENT
export PLACE_DENSITY = 0.75
export FHS_PIXEL_LANE = 6
# Spare groups only in the channels and rings, in blocks of rows no wider
# than a third of a channel; the hub group holds two copies of the unit.
export SPARE_SITES_TCL = $(FHS_TOP_DIR)/spare_sites.tcl
export SPARE_GROUP_WIDTH = 4
export SPARE_HUB_COPIES = 2
export PRE_GLOBAL_PLACE_TCL = $(FHS_TOP_DIR)/bit_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FHS_TOP_DIR)/global_place_after.tcl
export POST_DETAIL_PLACE_TCL = $(FHS_TOP_DIR)/place_repair.tcl
export FHS_PORT_REGISTER_PORTS = tw_* vec_*
# Chains 0 to 7 run through the top's own clk flops and then through every
# partition; chain 8 holds the reg_clk flops.
export SCAN_CHAINS = 8
export FHS_PARTITION_CHAIN = u_slice0 u_slice1 u_slice2 u_slice3 u_gather
export FHS_REGISTER_CHAIN = 8

# CLOCK TREE
# The partitions' clock pins hang on an early branch of their own, so that
# their registers, behind their own insertion delay, line up with the top's.

export POST_CTS_TCL = $(FHS_TOP_DIR)/cts_after.tcl
# Setup is repaired once, after the tree, with a margin for what the routes
# add: the tile-write stream runs 250 um from its port registers to the
# east arm's queues, and the pixel valid from gather's edge up the east
# ring to its queue's clock gates; routed, they lost 93 and 88 ps against
# the estimate.
export SETUP_SLACK_MARGIN = 100
# The core clock's input budgets count from the mean arrival at the
# registers, which flat timing puts later than the top alone does (the
# partitions' own registers count there): tw_data[253] met by 3.1 ps in the
# top and missed by 20.6 ps flat, through 200 ps of hold buffers, two of
# them from the hold repair at global route, which stopped only where setup
# in the top alone was spent. That repair sees these budgets 40 ps tighter
# (constraints/fhs_top.func.sdc); the stages before it keep the plain ones,
# since any change there moves the tree.
export FHS_GRT_PORT_MARGIN = 40
# The balance of the clock branch and the hold repair at global route read
# the routing layers' capacitance at this share (global_route_hold.tcl):
# extraction of the tree's double-spaced nets gave 0.75 of the estimate.
export FHS_CLOCK_WIRE_CAP_SCALE = 0.75
# Hold is repaired after the tree and again at global route to this margin.
# Of the 3,864 buffers of the repair after the tree at 20 ps, some 1,200 sat
# on the scan inputs of the write port's queues in the middle channel's west
# arm, whose horizontal tracks the M7 straps' via stacks to the rails cut
# every 4.32 um; the detailed route left shorts beside the strap at 104.7 um.
# The repair at global route, now on the clock wires' extracted capacitance,
# and the timing ECO's hold sessions at both corners stand behind a smaller
# margin.
export HOLD_SLACK_MARGIN = 15
# The tree crosses a die of 300 um to 11,700 sinks: low-threshold buffers of
# large drive keep its insertion delay inside the specification's 640 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
	-buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
# setup slack at the slow corner kept on the arbiter's grant for A1, timed
# with the priority free of its ties (priority_free.tcl), where the A1 spare
# flop's output arrives FHS_PRIORITY_ARRIVAL after the mean clock arrival
export FHS_GRANT_RESERVE = 60
export FHS_PRIORITY_ARRIVAL = 140
# gather's A1 status output as the top's timing ECO times it (status_free.tcl):
# gather's A1 view at the slow corner gave 549 ps from its clock pin, which
# the top's tree reaches at 177 ps, 305 ps after the top's mean arrival of
# 421 ps; the port's driver then counts the top's wire once more
export FHS_STATUS_ARRIVAL = 310
# the crossbar's merge registers' mean clock arrival ahead of the slices'
# registers' (cts_after.tcl): the far returns from slices 0 and 1 kept 19
# ps or more of setup on the global routes in three of four placements
# tried, and the near returns' hold is met with less repair than at zero
export FHS_CROSSBAR_LEAD = 15
export FHS_PARTITION_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export FHS_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# ROUTING
# signals on M2 to M7, the supply mesh alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FHS_TOP_DIR)/fastroute.tcl
# The first global route may end with a few gcell edges short of tracks,
# which the hold repair's route does not clear: with the mended RTL the top
# left 34 after the first route and 28 after the repair's, of 6.7 million
# tracks, beside the M7 strap at 104.68 um in the middle channel's west arm,
# and the detailed route found room for them. The flow's report of the
# detailed route, held to no violation, judges the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FHS_TOP_DIR)/partition_metal.tcl
export POST_GLOBAL_ROUTE_TCL = $(FHS_TOP_DIR)/global_route_hold.tcl
# The repair after global routing buffered nets that met their limits
# narrowly, 122,677 buffers, until the rows overflowed; timing is repaired
# once, after the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_FINAL_REPORT_TCL = $(FHS_TOP_DIR)/layer_rc.tcl

# TIMING ECO
# The last setup misses are mended on the routed database, by sizing and
# threshold swaps, before fill (flow/common/timing_eco.tcl), up to a margin
# for the final report's 12 ps more on the same paths and for flat timing's
# later mean arrival (about 6 ps more on a scan input): at 20 ps the top met
# by 3.3 ps and flat timing missed by 3.2 ps.
export ECO_SETUP_MARGIN = 30
# Hold is mended on the routed database too (flow/common/timing_eco.tcl),
# one buffer before each end under the margin: the scan hops from the main
# tree into the merge registers, on the partitions' branch, share only the
# clock port with them, so the derates count on both whole paths, which the
# repair at global route sees only on estimated wires.
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_MARGIN_SLOW = 15
export ECO_HOLD_MARGIN_FAST = 5
# The ECO times the grant reserve on every load of the priority, free of its
# ties (priority_eco.tcl). The repair after the tree keeps it only on the
# gates behind the priority module's own tie: freed there as well, the
# repair's new sizes moved the hold repair at global route to 2,760 buffers
# (1,366 without), which overflowed.
export ECO_REPAIR_TCL = $(FHS_TOP_DIR)/priority_eco.tcl
