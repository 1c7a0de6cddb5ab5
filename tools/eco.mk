# REVISION A1
# A1 is a metal-only change of the routed A0. The patches of eco/ are applied
# to copies of the RTL and bench under build/a1, the scripts of flow/eco
# rewire spare cells of each level's A0 database there, and the checks below
# prove and compare the result. The slice is the same in both revisions.
A1 := $(CURDIR)/build/a1
A1_LEVELS := fhs_gather fhs_top
ECO_SCRIPT_fhs_gather := status
ECO_SCRIPT_fhs_top := arbitration
ECO_RTL_PATCHES := eco/arbitration.patch eco/status.patch
ECO_BENCH_PATCHES := eco/bench.patch
ECO_THREADS := 4

.PHONY: eco eco-sources eco-synth eco-layout eco-equiv eco-xor eco-xor-cases eco-bench eco-checks

eco: eco-sources eco-synth eco-layout eco-equiv eco-xor eco-xor-cases eco-bench eco-checks

# SOURCES
# A fresh copy each time, patched without fuzz, so that a patch that no
# longer fits fails here.
$(A1)/sources.done: $(wildcard rtl/*.v tb/*.sv) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) eco/design.py designs/fhs_top.json designs/fhs_gather.json
	rm -rf $(A1)/rtl $(A1)/tb $(A1)/designs
	mkdir -p $(A1)/designs
	cp -r rtl tb $(A1)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
		patch -d $(A1) -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	for level in $(A1_LEVELS) fhs_slice; do \
		python3 eco/design.py $$level build/a1 $(A1)/designs/$$level.json || exit 1; \
	done
	touch $@

eco-sources: $(A1)/sources.done

a1_rtl = $(addprefix $(CURDIR)/build/a1/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# SYNTHESIS
# The patched RTL synthesized as A0 was, for the sign-off's equivalence of
# the final netlist with the synthesized one.
eco-synth: eco-sources
	for level in $(A1_LEVELS); do \
		$(MAKE) --no-print-directory synth LEVEL=$$level B=$(A1)/synth/$$level \
			RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join("$(CURDIR)/build/a1/" + f for f in json.load(open(sys.argv[1]))["files"]))' designs/$$level.json)" || exit 1; \
	done

# LAYOUT
# The ECO script on the A0 database, then the flow's final report, DEF,
# netlist, parasitics and GDS on the result, and the timing views of gather
# for the top. The top's GDS merges gather's A1 layout.
A1_B = $(A1)/$(LEVEL)
# Tries of the ECO script, each without the spare groups that earlier tries
# could not route into (flow/eco/common.tcl, eco_route)
ECO_TRIES := 4
# The A1 goal of both levels: at most 20 nets rerouted. A try whose route
# reroutes more, counting the nets that it frees and moves, takes the next
# spare group.
ECO_NETS_MAX := 20
ECO_ORFS = $(ORFS) WORK_HOME=$(A1_B) RESULTS_DIR=$(A1_B)/results LOG_DIR=$(A1_B)/logs \
	REPORTS_DIR=$(A1_B)/reports OBJECTS_DIR=$(A1_B)/objects NUM_CORES=$(ECO_THREADS) \
	FHS_GATHER_VIEW=$(A1)/fhs_gather/fhs_gather
ECO_GDS_fhs_top = ADDITIONAL_GDS="$(CURDIR)/build/fhs_slice/final.gds $(A1)/fhs_gather/final.gds"

eco-layout:
	$(MAKE) --no-print-directory eco-level LEVEL=fhs_gather
	$(MAKE) --no-print-directory eco-level LEVEL=fhs_top

.PHONY: eco-level
eco-level: $(B)/final.done
	rm -rf $(A1_B)
	mkdir -p $(A1_B)/results $(A1_B)/logs $(A1_B)/reports $(A1_B)/objects
	cp $(B)/results/5_route.sdc $(A1_B)/results/5_route.sdc
	cp $(B)/results/6_final.sdc $(A1_B)/results/6_1_fill.sdc
	skip=""; tries=0; \
	until $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/$(ECO_SCRIPT_$(LEVEL)).tcl RUN_LOG_NAME_STEM=eco \
		ECO_START_DB=$(B)/results/6_final.odb ECO_SYNTH_NETLIST=$(B)/synth.v ECO_SKIP_GROUPS="$$skip" \
		ECO_NETS_MAX=$(ECO_NETS_MAX) > /dev/null; do \
		test -f $(A1_B)/results/eco_retry || { grep -h "ERROR" $(A1_B)/logs/eco.log; exit 1; }; \
		tries=$$((tries + 1)); \
		test $$tries -lt $(ECO_TRIES) || { echo "ECO: no spare group routed in $$tries tries"; exit 1; }; \
		group=$$(cat $(A1_B)/results/eco_retry); rm $(A1_B)/results/eco_retry; \
		mv $(A1_B)/logs/eco.log $(A1_B)/logs/eco_try$$tries.log; \
		echo "ECO: spare group $$group left violations or a pin without access with the other wires held; again without it"; \
		skip="$$skip $$group"; \
	done
	grep -h "FLW-099" $(A1_B)/logs/eco.log
	test -f $(A1_B)/results/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report > $(A1_B)/logs/final.out
	$(ECO_ORFS) $(ECO_GDS_$(LEVEL)) do-gds > $(A1_B)/logs/gds.out
	cp $(A1_B)/results/6_final.def $(A1_B)/final.def
	cp $(A1_B)/results/6_final.v $(A1_B)/final.v
	cp $(A1_B)/results/6_final.gds $(A1_B)/final.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract \
		DB_FILE=$(A1_B)/results/6_final.odb LEF_FILE=$(A1_B)/$(LEVEL).lef \
		PLACE_LEF_FILE=$(A1_B)/$(LEVEL)_place.lef METAL_FILE=$(A1_B)/$(LEVEL)_cutout_metal.txt > /dev/null
	for corner in $(VIEW_CORNERS); do \
		$(ECO_ORFS) run RUN_SCRIPT=$(COMMON)/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
			FHS_TIMING_VIEW=1 LIB_FILE=$(A1_B)/$(LEVEL)_$$corner.lib > /dev/null || exit 1; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(COMMON)/report.tcl RUN_LOG_NAME_STEM=final_report \
		STAGE_DB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=spef > /dev/null
	grep -h -A100000 "^REPORT" $(A1_B)/logs/final_report.log > $(A1_B)/final.rpt

# EQUIVALENCE
# Each A1 netlist against the patched RTL, as tools/equiv.mk proves A0.
eco-equiv:
	status=0; for level in $(A1_LEVELS); do \
		$(MAKE) --no-print-directory equiv LEVEL=$$level equiv_root=$(realpath $(A1))/equiv \
			EQUIV_NETLIST=$(A1)/$$level/final.v \
			RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join("$(CURDIR)/build/a1/" + f for f in json.load(open(sys.argv[1]))["files"]))' designs/$$level.json)" \
			|| status=1; \
	done; exit $$status

# GDS XOR
# Every level, A0 against A1, on every layer below V1. The slice's A1 layout
# is its A0 layout.
ECO_XOR_fhs_slice := build/fhs_slice/final.gds build/fhs_slice/final.gds
ECO_XOR_fhs_gather := build/fhs_gather/final.gds $(A1)/fhs_gather/final.gds
ECO_XOR_fhs_top := build/fhs_top/final.gds $(A1)/fhs_top/final.gds

eco-xor:
	@mkdir -p $(A1)/xor
	status=0; \
	$(foreach level,fhs_slice $(A1_LEVELS),python3 scripts/gds_xor.py --top $(level) --threads $(ECO_THREADS) \
		$(ECO_XOR_$(level)) > $(A1)/xor/$(level).log 2>&1 || status=1; tail -n 1 $(A1)/xor/$(level).log;) \
	exit $$status

# The XOR must fail on gather's A0 layout with one cell moved by a poly pitch.
eco-xor-cases:
	@mkdir -p $(A1)/xor
	python3 tests/cases/gds_moved_cell.py build/fhs_gather/final.gds $(A1)/xor/moved_cell.gds
	@if python3 scripts/gds_xor.py --top fhs_gather --threads $(ECO_THREADS) build/fhs_gather/final.gds \
		$(A1)/xor/moved_cell.gds > $(A1)/xor/moved_cell.log 2>&1; then \
		echo "GDS XOR passed a layout with a moved cell"; exit 1; \
	else tail -n 1 $(A1)/xor/moved_cell.log; echo "GDS XOR failed on the moved cell, as it must"; fi
	@if python3 scripts/gds_xor.py --top fhs_gather build/fhs_gather/final.gds $(A1)/xor/missing.gds \
		> $(A1)/xor/missing.log 2>&1; then echo "GDS XOR passed a missing file"; exit 1; \
	else echo "GDS XOR failed on a missing file, as it must"; fi

# BENCH ON THE A1 NETLISTS
# The patched bench's A1 run on the routed netlists of the three levels, in
# four states from X, with the kit's cell models in every flavour.
ECO_BENCH_RUNS ?= +test=respin
A1_GATESIM := $(A1)/gatesim

eco-bench: eco-sources
	@mkdir -p $(A1_GATESIM)
	python3 eco/cell_models.py $(A1_GATESIM)/cells.v ICGx1_ASAP7_75t_R $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v
	status=0; for run in $(ECO_BENCH_RUNS); do \
		log=$(A1_GATESIM)/$$(echo $$run | tr -c 'a-z0-9_\n' _).log; \
		if poppy sim --top fhs_tb --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --seed 1 \
			$(A1_GATESIM)/cells.v $(SIM_MODELS) build/fhs_slice/final.v $(A1)/fhs_gather/final.v $(A1)/fhs_top/final.v \
			$(A1)/tb/fhs_model.sv $(A1)/tb/fhs_tb.sv $$run $(SIM_PERIOD) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; \
		then echo "pass $$run on the A1 netlists"; else echo "FAIL $$run on the A1 netlists (see $$log)"; status=1; fi; \
	done; exit $$status

# CLOCKS, FLAT TIMING AND SCAN
# The project's clock, flat timing and scan checks on the A1 layouts, with
# the A0 slice: insertion delay and skew within the specification's caps,
# timing across the levels at both corners, and every chain shifting
# through the spare flops that A1 put to use.
A1_VIEWS := $(A1)/xchecks/views
eco_view_def = $(if $(filter fhs_slice,$(1)),build/fhs_slice/final.def,$(A1)/$(1)/final.def)

eco-checks:
	@mkdir -p $(A1_VIEWS)
	for level in fhs_slice fhs_gather; do \
		scripts/flat_timing.tcl --write-views --level $$level --def $$(test $$level = fhs_slice && echo build/fhs_slice/final.def || echo $(A1)/$$level/final.def) \
			--views $(A1_VIEWS) > $(A1)/xchecks/views_$$level.log 2>&1 || { tail -20 $(A1)/xchecks/views_$$level.log; exit 1; }; \
	done
	scripts/flat_timing.tcl --write-views --level fhs_top --def $(A1)/fhs_top/final.def --views $(A1_VIEWS) \
		--lef build/fhs_slice/fhs_slice.lef --lef $(A1)/fhs_gather/fhs_gather.lef > $(A1)/xchecks/views_fhs_top.log 2>&1 \
		|| { tail -20 $(A1)/xchecks/views_fhs_top.log; exit 1; }
	status=0; \
	scripts/clock_report.tcl --level fhs_top --views $(A1_VIEWS) || status=1; \
	for level in fhs_gather fhs_top; do \
		scripts/flat_timing.tcl --level $$level --views $(A1_VIEWS) --out $(A1)/xchecks/timing/$$level || status=1; \
	done; \
	for level in fhs_gather fhs_top; do \
		netlists="$(A1_VIEWS)/$$level.v"; \
		if [ $$level = fhs_top ]; then netlists="$$netlists $(A1_VIEWS)/fhs_slice.v $(A1_VIEWS)/fhs_gather.v"; fi; \
		scripts/scan_shift/scan_shift.py --level $$level $$(printf -- '--netlist %s ' $$netlists) \
			--out $(A1)/xchecks/scan/$$level || status=1; \
	done; \
	$(foreach level,$(A1_LEVELS),$(call line_ends,$(level),$(A1)/$(level)/final.gds) || status=1;) \
	exit $$status
