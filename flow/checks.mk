# CHECKS ACROSS THE LEVELS
# check-clocks, check-flat and check-scan read each level's final netlist and
# parasitics from build/xchecks/views, written from the level's final DEF, or
# its routed DEF until the flow writes one. Clocks and timing run flat from
# the top once the top is routed, and on each partition alone until then.
# Scan runs on every level that has a layout.

XCHECK_OUT := build/xchecks
XCHECK_VIEWS := $(XCHECK_OUT)/views
XCHECK_PARTITIONS := fhs_slice fhs_gather
xcheck_def = $(firstword $(wildcard build/$(1)/final.def) build/$(1)/routed.def)
xcheck_top_routed = $(wildcard build/fhs_top/final.def build/fhs_top/routed.def)
XCHECK_LEVELS = $(if $(xcheck_top_routed),fhs_top,$(XCHECK_PARTITIONS))
XCHECK_SCAN_LEVELS = $(XCHECK_PARTITIONS) $(if $(xcheck_top_routed),fhs_top)
XCHECK_TOP_LEFS := --lef build/fhs_slice/fhs_slice.lef --lef build/fhs_gather/fhs_gather.lef
xcheck_view_files = $(foreach level,$(1),$(XCHECK_VIEWS)/$(level).v $(XCHECK_VIEWS)/$(level).spef)

.PHONY: check-clocks check-flat check-scan check-clocks-cases check-flat-cases check-scan-cases xcheck-views \
	check-line-ends

# VIEWS
# $(call xcheck_views,LEVEL,EXTRA OPTIONS)
define xcheck_views
$(XCHECK_VIEWS)/$(1).v $(XCHECK_VIEWS)/$(1).spef &: $(call xcheck_def,$(1))
	@mkdir -p $(XCHECK_VIEWS)
	@echo "netlist and parasitics of $(1) from $$<"
	@scripts/flat_timing.tcl --write-views --level $(1) --def $$< --views $(XCHECK_VIEWS) $(2) \
		> $(XCHECK_OUT)/views_$(1).log 2>&1 || { tail -20 $(XCHECK_OUT)/views_$(1).log; exit 1; }
endef
$(foreach level,$(XCHECK_PARTITIONS),$(eval $(call xcheck_views,$(level))))
$(eval $(call xcheck_views,fhs_top,$(XCHECK_TOP_LEFS)))

xcheck-views: $(call xcheck_view_files,$(XCHECK_SCAN_LEVELS))

# CHECKS
# Every level is checked before the target fails, so that one report shows them all.
check-clocks: $(call xcheck_view_files,$(XCHECK_SCAN_LEVELS))
	@status=0; for level in $(XCHECK_LEVELS); do \
		scripts/clock_report.tcl --level $$level --views $(XCHECK_VIEWS) || status=1; \
	done; exit $$status

check-flat: $(call xcheck_view_files,$(XCHECK_SCAN_LEVELS))
	@status=0; for level in $(XCHECK_LEVELS); do \
		scripts/flat_timing.tcl --level $$level --views $(XCHECK_VIEWS) --out $(XCHECK_OUT)/timing/$$level || status=1; \
	done; exit $$status

check-scan: $(call xcheck_view_files,$(XCHECK_SCAN_LEVELS))
	@status=0; for level in $(XCHECK_SCAN_LEVELS); do \
		netlists="$(XCHECK_VIEWS)/$$level.v"; \
		if [ $$level = fhs_top ]; then netlists="$$netlists $(foreach level,$(XCHECK_PARTITIONS),$(XCHECK_VIEWS)/$(level).v)"; fi; \
		scripts/scan_shift/scan_shift.py --level $$level $$(printf -- '--netlist %s ' $$netlists) \
			--out $(XCHECK_OUT)/scan/$$level || status=1; \
	done; exit $$status

# BAD INPUTS
# Each check must fail on its bad input and on a missing one.
XCHECK_CASES := tests/cases

# $(call xcheck_must_fail,NAME,COMMAND)
define xcheck_must_fail
	@echo "--- $(1)"
	@if $(2); then echo "$(1): passed a bad input"; exit 1; else echo "$(1): failed, as it must"; fi
endef

check-clocks-cases:
	$(call xcheck_must_fail,clocks with one register behind forty buffers,\
		scripts/clock_report.tcl --level xcheck_clock_tree --views $(XCHECK_CASES)/xcheck_clock --sdc-dir $(XCHECK_CASES)/xcheck_clock)
	$(call xcheck_must_fail,clocks of a level without views,\
		scripts/clock_report.tcl --level fhs_slice --views $(XCHECK_CASES)/missing)

check-flat-cases:
	$(call xcheck_must_fail,flat timing with sixty buffers between two partitions,\
		scripts/flat_timing.tcl --level xcheck_flat_top --views $(XCHECK_CASES)/xcheck_flat --sdc-dir $(XCHECK_CASES)/xcheck_flat \
			--modes func --out $(XCHECK_OUT)/cases/flat)
	$(call xcheck_must_fail,flat timing of a level without views,\
		scripts/flat_timing.tcl --level fhs_slice --views $(XCHECK_CASES)/missing --out $(XCHECK_OUT)/cases/flat_missing)

check-scan-cases:
	$(call xcheck_must_fail,scan with chain 1 cut in a partition,\
		scripts/scan_shift/scan_shift.py --level xcheck_scan_top --netlist $(XCHECK_CASES)/xcheck_scan/xcheck_scan_top.v \
			--netlist $(XCHECK_CASES)/xcheck_scan/xcheck_scan_part.v --out $(XCHECK_OUT)/cases/scan)
	$(call xcheck_must_fail,scan of a missing netlist,\
		scripts/scan_shift/scan_shift.py --level fhs_slice --netlist $(XCHECK_CASES)/missing.v --out $(XCHECK_OUT)/cases/scan_missing)

# LINE ENDS
# Gaps at line ends on every routing layer of each level's final GDS, over
# the whole die (scripts/check_line_ends.py). The partitions route up to M6,
# the top up to M7.
LINE_END_LAYERS_fhs_slice := M2 M3 M4 M5 M6
LINE_END_LAYERS_fhs_gather := M2 M3 M4 M5 M6
LINE_END_LAYERS_fhs_top := M2 M3 M4 M5 M6 M7
# $(call line_ends,LEVEL,GDS)
line_ends = python3 scripts/check_line_ends.py --gds $(2) --layers $(LINE_END_LAYERS_$(1))

check-line-ends:
	@status=0; $(foreach level,$(LEVELS),$(call line_ends,$(level),build/$(level)/final.gds) || status=1;) exit $$status
