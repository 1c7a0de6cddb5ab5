LEVEL ?= fhs_slice
LEVELS := fhs_slice fhs_gather $(if $(wildcard flow/fhs_top/config.mk),fhs_top)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES := 4

B := $(CURDIR)/build/$(LEVEL)
SDC ?= $(CURDIR)/constraints/$(LEVEL).func.sdc
SHIFT_SDC ?= $(CURDIR)/constraints/$(LEVEL).shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
# The level's sources are those of its design description.
DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),\
	$(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))),\
	$(sort $(wildcard $(CURDIR)/rtl/*.v)))
LEVEL_CONFIG := $(CURDIR)/flow/$(LEVEL)/config.mk

.DEFAULT_GOAL := all

-include model/model.mk
-include tools/sim.mk
-include tools/equiv.mk
-include flow/checks.mk
-include flow/ci.mk
-include tools/eco.mk
include tools/flow.mk

# LIBRARIES
# The slow corner drives synthesis and placement. Synthesis mixes the three
# thresholds; the layout takes LVT for its clock tree, ties and fillers.
VTS := L R SL
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,$(VTS),\
	$(LIB_NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACROS := fakeram_256x128 fakeram7_256x34 fakeram_256x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_NLDM)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SYNTH_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_PARTITION_LIBS)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) $(SYNTH_PARTITION_LEFS)

# PARTITIONS
# The top takes each partition as a black box: timed by the slow Liberty and
# sized by the abstract that the partition's flow writes, or by its RTL ports
# alone until they exist. The arbiter's priority keeps its ports, so that the
# revision A0 tie stays a cell behind them.
PARTITIONS := fhs_slice fhs_gather
partition_view = $(wildcard $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(level)$(1)))
SYNTH_BLACKBOXES_fhs_top := $(PARTITIONS)
SYNTH_KEEP_PORTS_fhs_top := fhs_arb_priority
SYNTH_BLACKBOXES = $(SYNTH_BLACKBOXES_$(LEVEL))
SYNTH_KEEP_PORTS = $(SYNTH_KEEP_PORTS_$(LEVEL))
SYNTH_PARTITION_LIBS = $(if $(SYNTH_BLACKBOXES),$(call partition_view,_slow.lib))
SYNTH_PARTITION_LEFS = $(if $(SYNTH_BLACKBOXES),$(call partition_view,.lef))

# Scan replaces every flop after the floorplan, so flops and latches without a
# scan twin are barred, and so are the scan flops themselves until then.
NO_SCAN_TWIN := DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*
BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* $(NO_SCAN_TWIN)
SYNTH_DONT_USE := $(BARRED_CELLS) SDF*

# LAYOUT
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LEVEL_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(B) RESULTS_DIR=$(B)/results LOG_DIR=$(B)/logs \
	REPORTS_DIR=$(B)/reports OBJECTS_DIR=$(B)/objects \
	LEVEL_BUILD_DIR=$(B) LEVEL_SDC=$(SDC) LEVEL_SHIFT_SDC=$(SHIFT_SDC) SDC_FILE=$(B)/results/1_2_yosys.sdc \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(BARRED_CELLS)"

# Runs a script of flow/common on a database of this level, in the
# environment of the layout steps: $(call layout_script,SCRIPT,LOG,VARIABLES)
layout_script = $(ORFS) run RUN_SCRIPT=$(COMMON)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates:
# its stamp file is rewritten only when the checksums in it differ.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := $(CURDIR)/flow/common
STAGE_MK = $(COMMON)/$(1).mk
.PHONY: FORCE

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SDC) $(wildcard $(dir $(SDC))fhs_common.sdc $(dir $(SDC))$(LEVEL).async.sdc) tools/synth.tcl
SYNTH_INPUTS += $(SYNTH_PARTITION_LIBS) $(SYNTH_PARTITION_LEFS)
SYNTH_SETTINGS = "$(LEVEL)" "$(SYNTH_VERSION)" "$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)" \
	"$(SYNTH_BLACKBOXES)" "$(SYNTH_KEEP_PORTS)"

$(B)/synth.in: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(B)/synth.done: $(B)/synth.in
	@echo "synthesis of $(LEVEL), log in $(B)/synth.log"
	@$(SYNTH_RUN) > $(B)/synth.log 2>&1 || { tail -30 $(B)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(B)/synth.log || true
	touch $@

# FLOORPLAN
FLOORPLAN_INPUTS = $(B)/synth.v $(SDC) $(LEVEL_CONFIG) $(wildcard $(CURDIR)/flow/$(LEVEL)/*.tcl) \
	$(call STAGE_MK,floorplan) $(COMMON)/dont_use.tcl $(COMMON)/scan_swap.tcl $(COMMON)/rc.tcl
FLOORPLAN_SETTINGS = "$(PNR_VERSION)" "$(NUM_CORES)" "$(BARRED_CELLS)"

$(B)/floorplan.in: $(B)/synth.done FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

# The SDC is sourced from its own folder, since it sources its neighbours.
$(B)/floorplan.done: $(B)/floorplan.in
	mkdir -p $(B)/results
	cp $(B)/synth.v $(B)/results/1_2_yosys.v
	echo "source $(SDC)" > $(B)/results/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	touch $@

# POWER GRID
$(B)/pdn.in: $(B)/floorplan.done FORCE
	$(call stamp,$(B)/floorplan.in $(COMMON)/pdn.tcl $(COMMON)/routing_strip.tcl,)

$(B)/pdn.done: $(B)/pdn.in
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# The abstract: outline, pins, supply pins and the strips left to the level
# above. It is written from the power grid until the final database exists.
ABSTRACT_STAGE = $(if $(wildcard $(B)/final.done),final,pdn)
ABSTRACT_DB_pdn := 2_floorplan
ABSTRACT_DB_final := 6_final
# The level above places with a view that leaves out the level's own metal
# in its pin cutouts, and adds that metal before it routes.
$(B)/$(LEVEL).lef: $(B)/$(ABSTRACT_STAGE).done $(COMMON)/abstract.tcl
	$(call layout_script,abstract,abstract,DB_FILE=$(B)/results/$(ABSTRACT_DB_$(ABSTRACT_STAGE)).odb LEF_FILE=$@ \
		PLACE_LEF_FILE=$(B)/$(LEVEL)_place.lef METAL_FILE=$(B)/$(LEVEL)_cutout_metal.txt)

# PLACEMENT
PLACE_INPUTS = $(B)/pdn.in $(call STAGE_MK,place) $(COMMON)/spares.tcl $(COMMON)/scan_stitch.tcl \
	$(COMMON)/global_place_hook.tcl $(COMMON)/port_buffers.tcl $(COMMON)/place_repair.tcl

$(B)/place.in: $(B)/pdn.done FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(B)/place.done: $(B)/place.in
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
		do-3_5_place_dp do-3_place do-3_place.sdc
	$(call layout_script,write_def,placed_def,DB_FILE=$(B)/results/3_place.odb DEF_FILE=$(B)/placed.def)
	touch $@

# CLOCK TREE
$(B)/cts.in: $(B)/place.done FORCE
	$(call stamp,$(B)/place.in $(call STAGE_MK,cts) $(COMMON)/cts_before.tcl $(COMMON)/cts_after.tcl $(SHIFT_SDC),)

$(B)/cts.done: $(B)/cts.in
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# ROUTING
# The top mends its last setup and hold misses after detailed routing, in a
# session of the slow corner and then one of the fast corner.
# A level above the partitions adds their metal in the pin cutouts before
# global routing, so their lists of it are inputs of its routing.
TIMING_ECO_LEVELS := fhs_top
GRT_PARTITION_METAL = $(if $(SYNTH_BLACKBOXES),$(call partition_view,_cutout_metal.txt))
$(B)/grt.in: $(B)/cts.done FORCE
	$(call stamp,$(B)/cts.in $(call STAGE_MK,route) $(if $(filter $(LEVEL),$(TIMING_ECO_LEVELS)),$(COMMON)/timing_eco.tcl) $(GRT_PARTITION_METAL),)

$(B)/grt.done: $(B)/grt.in
	$(ORFS) do-5_1_grt
	touch $@

$(B)/route.done: $(B)/grt.done
	$(ORFS) do-5_2_route
	$(if $(filter $(LEVEL),$(TIMING_ECO_LEVELS)),$(call layout_script,timing_eco,timing_eco,CORNERS=slow))
	$(if $(filter $(LEVEL),$(TIMING_ECO_LEVELS)),$(call layout_script,timing_eco,timing_eco_fast,CORNERS=fast))
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call layout_script,write_def,routed_def,DB_FILE=$(B)/results/5_route.odb DEF_FILE=$(B)/routed.def)
	touch $@

# FINAL
# Fill, the final database, DEF and netlist, and the GDS merged with the
# kit's cells and whatever SRAM layouts the kit has.
$(B)/final.in: $(B)/route.done FORCE
	$(call stamp,$(B)/grt.in $(call STAGE_MK,final),)

$(B)/final.done: $(B)/final.in
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(B)/results/6_final.def $(B)/final.def
	cp $(B)/results/6_final.v $(B)/final.v
	cp $(B)/results/6_final.gds $(B)/final.gds
	touch $@

# TIMING VIEWS
# One session a corner with only that corner's libraries, from the SDC
# without its port driver, so that no arc counts the driver's delay.
VIEW_CORNERS := slow typical fast
$(B)/$(LEVEL)_%.lib: $(B)/final.done $(COMMON)/views.tcl
	$(call layout_script,views,views_$*,CORNERS=$* FHS_TIMING_VIEW=1 LIB_FILE=$@)

.PHONY: views
views: $(B)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/$(LEVEL)_$(corner).lib)

# REPORTS
STAGE_DB_place := 3_place
STAGE_DB_cts := 4_cts
STAGE_DB_grt := 5_1_grt
STAGE_DB_route := 5_route
STAGE_DB_final := 6_final

$(B)/%.rpt: $(B)/%.done $(COMMON)/report.tcl
	$(call layout_script,report,$*_report,STAGE_DB=$(STAGE_DB_$*).odb STAGE_SDC=$(STAGE_DB_$*).sdc STAGE_PARASITICS=$(if $(filter place cts,$*),placement,$(if $(filter final,$*),spef,global_routing)))
	grep -h -A100000 "^REPORT" $(B)/logs/$*_report.log > $@

# Static IR drop of the routed level, from its supply pins
$(B)/ir.rpt: $(B)/route.done $(COMMON)/ir.tcl
	$(call layout_script,ir,ir,STAGE_DB=5_route.odb STAGE_SDC=5_route.sdc)
	grep -hE "PSM|drop|Worst|Average|Supply" $(B)/logs/ir.log > $@

# PICTURES
$(B)/%.png: $(B)/%.def $(COMMON)/picture.tcl
	$(call layout_script,picture,picture_$*,OPENROAD_EXE=openroad QT_QPA_PLATFORM=offscreen DEF_FILE=$< PNG_FILE=$@)

# TARGETS
.PHONY: all synth floorplan pdn abstract place cts grt route final pictures report ir clean-level
synth: $(B)/synth.done
floorplan: $(B)/floorplan.done
pdn: $(B)/pdn.done
abstract: $(B)/$(LEVEL).lef
place: $(B)/place.done $(B)/$(LEVEL).lef
cts: $(B)/cts.done $(B)/$(LEVEL).lef
grt: $(B)/grt.done $(B)/$(LEVEL).lef
route: $(B)/route.done $(B)/$(LEVEL).lef
final: $(B)/final.done
	$(MAKE) --no-print-directory views LEVEL=$(LEVEL)
pictures: $(B)/placed.png $(if $(wildcard $(B)/route.done),$(B)/routed.png)
report: $(B)/place.rpt
report-%: $(B)/%.rpt ;
ir: $(B)/ir.rpt
.PRECIOUS: $(B)/%.rpt $(B)/%.png

# The partitions go to their final views, which the top reads.
all:
	for level in $(PARTITIONS); do $(MAKE) --no-print-directory final LEVEL=$$level || exit 1; done
	$(if $(filter fhs_top,$(LEVELS)),$(MAKE) --no-print-directory route LEVEL=fhs_top)

clean-level:
	rm -rf $(B)

# README PICTURE
# The routed top, drawn by the flow and reduced for the README
runs/layout.png: build/fhs_top/routed.png
	convert $< -resize 560x -colors 64 $@

# SUPPLY SOURCES
# The top's bump sources in signoff/fhs_top.toml and fhs_top_a1.toml are
# generated: the power grid script writes them from the die
# (build/fhs_top/bumps.toml), and this rule copies them over the
# [power.sources] table of each.
.PHONY: bump-sources
bump-sources: build/fhs_top/route.done
	python3 -c 'import re, sys; \
		config = open(sys.argv[1]).read(); \
		sources = open(sys.argv[2]).read().strip() + "\n"; \
		new, count = re.subn(r"\[power\.sources\]\n(?:[A-Z]+ = .*\n)+", lambda match: sources, config); \
		sys.exit("no [power.sources] table in " + sys.argv[1]) if count != 1 else open(sys.argv[1], "w").write(new)' \
		signoff/fhs_top.toml build/fhs_top/bumps.toml
	python3 -c 'import re, sys; \
		config = open(sys.argv[1]).read(); \
		sources = open(sys.argv[2]).read().strip() + "\n"; \
		new, count = re.subn(r"\[power\.sources\]\n(?:[A-Z]+ = .*\n)+", lambda match: sources, config); \
		sys.exit("no [power.sources] table in " + sys.argv[1]) if count != 1 else open(sys.argv[1], "w").write(new)' \
		signoff/fhs_top_a1.toml build/fhs_top/bumps.toml

# WHOLE SIGN-OFF
# Every level to its final layout, then the sign-off command at each level,
# one at a time and the partitions first, then the project's own checks,
# then the A1 respin and its sign-off at the levels it changes. The own
# checks and the A1 steps keep going past a failing check (-k), so that one
# miss does not leave the others unrun; the run still ends in failure.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final LEVEL=fhs_slice
	$(MAKE) --no-print-directory final LEVEL=fhs_gather
	$(MAKE) --no-print-directory final LEVEL=fhs_top
	$(MAKE) --no-print-directory bump-sources
	status=0; \
	for level in fhs_slice fhs_gather fhs_top; do \
		signoff run signoff/$$level.toml -j 8 || status=1; \
	done; \
	$(MAKE) --no-print-directory -k check-clocks check-flat check-scan ci-checks || status=1; \
	$(MAKE) --no-print-directory -k eco || status=1; \
	for config in fhs_gather_a1 fhs_top_a1; do \
		signoff run signoff/$$config.toml -j 8 || status=1; \
	done; \
	exit $$status

# HAND-OFF
# The views of every level of one revision, A0 or A1, in build/handoff/REV,
# with the sign-off configurations. A1 takes the slice unchanged from A0.
# The layouts are read from HANDOFF_BUILD, which is build/ unless named.
REV ?= A0
HANDOFF := build/handoff/$(REV)
HANDOFF_BUILD ?= build
HANDOFF_LEVELS := fhs_slice fhs_gather fhs_top
handoff_a1 = $(and $(filter A1,$(REV)),$(filter-out fhs_slice,$(1)))
handoff_dir = $(HANDOFF_BUILD)/$(if $(call handoff_a1,$(1)),a1/)$(1)

# HAND-OFF SDC
# Each level's SDC of each mode, with its clock references resolved on the
# level's final layout, so that it loads with the block's netlist alone.
# Each is then read in a timer beside the flow's SDC, on the same netlist and
# parasitics, and every port's slack must agree.
HANDOFF_MODES := func shift
HANDOFF_SDC := build/handoff_sdc/$(REV)
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(level).$(mode).sdc))
handoff_views_fhs_top = $(call handoff_dir,fhs_slice)/fhs_slice $(call handoff_dir,fhs_gather)/fhs_gather
handoff_view_options = $(foreach view,$(handoff_views_$(1)),--partition $(view))
handoff_layout = $(wildcard $(addprefix $(call handoff_dir,$(1))/,final.def final.v results/6_final.spef))

# $(call handoff_sdc_rule,LEVEL,MODE)
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(wildcard constraints/fhs_common.sdc constraints/$(1).async.sdc) \
		$(call handoff_layout,$(1)) scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl
	@mkdir -p $(HANDOFF_SDC)
	@echo "hand-off SDC of $(1) in $(2) mode, log in $(HANDOFF_SDC)/$(1).$(2).log"
	@scripts/handoff_sdc.tcl --level $(1) --sdc constraints/$(1).$(2).sdc --layout $(call handoff_dir,$(1)) \
		$(call handoff_view_options,$(1)) --out $$@ > $(HANDOFF_SDC)/$(1).$(2).log 2>&1 \
		|| { grep -h "FAIL\|ERROR" $(HANDOFF_SDC)/$(1).$(2).log; rm -f $$@; exit 1; }
	@scripts/handoff_sdc_check.tcl --level $(1) --netlist $(call handoff_dir,$(1))/final.v --def $(call handoff_dir,$(1))/final.def \
		--spef $(call handoff_dir,$(1))/results/6_final.spef --sdc $$@ --flow-sdc constraints/$(1).$(2).sdc \
		$(call handoff_view_options,$(1)) --out $(HANDOFF_SDC)/check/$(1).$(2) || { rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_dir,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_dir,$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(call handoff_dir,$(1))/results/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(call handoff_dir,$(1))/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC)/$(1).$(mode).sdc) $(HANDOFF)/$(1)/
	cp signoff/$(1)$(if $(call handoff_a1,$(1)),_a1).toml signoff/$(1).limits.toml $(HANDOFF)/signoff/

endef

.PHONY: handoff handoff-sdc handoff-sdc-cases
handoff-sdc: $(HANDOFF_SDCS)

handoff: $(HANDOFF_SDCS)
	@test "$(REV)" = A0 -o "$(REV)" = A1 || { echo "REV is A0 or A1"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/signoff
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)))
	find $(HANDOFF) -type f | sort

# BAD INPUTS
# The generator must fail on a level without a layout and on a clock
# reference that the layout can't resolve, and leave no file behind; the
# check must fail on a hand-off SDC with one budget 10 ps over the flow's.
HANDOFF_CASES := tests/cases/handoff_sdc
HANDOFF_CASES_OUT := $(HANDOFF_SDC)/cases

handoff-sdc-cases: $(HANDOFF_SDC)/fhs_slice.func.sdc
	@mkdir -p $(HANDOFF_CASES_OUT)
	$(call xcheck_must_fail,hand-off SDC of a level without a layout,\
		scripts/handoff_sdc.tcl --level fhs_slice --sdc constraints/fhs_slice.func.sdc \
			--layout $(HANDOFF_CASES)/missing --out $(HANDOFF_CASES_OUT)/missing.sdc)
	$(call xcheck_must_fail,hand-off SDC with a clock that reaches no register,\
		scripts/handoff_sdc.tcl --level fhs_slice --sdc $(HANDOFF_CASES)/fhs_slice.func.sdc \
			--layout $(call handoff_dir,fhs_slice) --out $(HANDOFF_CASES_OUT)/unresolved.sdc)
	@test ! -e $(HANDOFF_CASES_OUT)/missing.sdc -a ! -e $(HANDOFF_CASES_OUT)/unresolved.sdc \
		|| { echo "a failed generator left a hand-off SDC"; exit 1; }
	sed '0,/-max 300 /s//-max 310 /' $(HANDOFF_SDC)/fhs_slice.func.sdc > $(HANDOFF_CASES_OUT)/budget.sdc
	$(call xcheck_must_fail,hand-off SDC with one budget 10 ps over the flow's,\
		scripts/handoff_sdc_check.tcl --level fhs_slice --netlist $(call handoff_dir,fhs_slice)/final.v --def $(call handoff_dir,fhs_slice)/final.def \
			--spef $(call handoff_dir,fhs_slice)/results/6_final.spef --sdc $(HANDOFF_CASES_OUT)/budget.sdc \
			--flow-sdc constraints/fhs_slice.func.sdc --out $(HANDOFF_CASES_OUT)/budget)
