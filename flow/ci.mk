# CONTINUOUS INTEGRATION
# make ci runs the sign-off command's quick groups, the flow at full size as far
# as each level goes, the early sign-off run on what the flow placed, and the
# project's own layout checks. A failure of an own check passes only while
# signoff/pending lists its key, and a listed check that passes fails.

CI_LEVELS := fhs_slice fhs_gather fhs_top
CI_OUT := build/ci
export PYTHONDONTWRITEBYTECODE := 1

# Mutants run since the bench passes at every level
CI_MUTANTS ?= 1
CI_GROUPS = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(CI_COMMA)mutants)
CI_COMMA := ,

# How far the flow goes at each level: every level to its final layout, the
# partitions' views being what the top reads.
CI_STAGE_fhs_slice ?= final
CI_STAGE_fhs_gather ?= final
CI_STAGE_fhs_top ?= final

# What the early run and the layout checks read: the placed DEF once there is
# one, else the synthesized netlist.
ci_placed = build/$(1)/placed.def
ci_early_input = $(if $(wildcard $(call ci_placed,$(1))),$(call ci_placed,$(1)),build/$(1)/synth.v)

# $(call ci_own,KEY,COMMAND): an own check, held to signoff/pending
define ci_own
	@mkdir -p $(CI_OUT)
	@status=0; $(2) > $(CI_OUT)/$(1).log 2>&1 || status=$$?; cat $(CI_OUT)/$(1).log; \
	listed=0; grep -q '^$(1)[[:space:]]' signoff/pending && listed=1; \
	if [ $$status -eq 0 ] && [ $$listed -eq 1 ]; then echo "CI: $(1) passes, so its row in signoff/pending must go"; exit 1; fi; \
	if [ $$status -ne 0 ] && [ $$listed -eq 0 ]; then echo "CI: $(1) failed"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "CI: $(1) fails, as signoff/pending lists"; fi
endef

CI_FLOORPLAN_SETTINGS = --settings flow/$(1)/config.mk $(if $(filter fhs_top,$(1)),,--settings flow/common/floorplan.mk)
CI_PARTITION_LEFS = $(if $(filter fhs_top,$(1)),--lef build/fhs_slice/fhs_slice.lef --lef build/fhs_gather/fhs_gather.lef)

.PHONY: ci ci-signoff ci-flow ci-equiv ci-early ci-checks check-cases \
	$(addprefix ci-signoff-,$(CI_LEVELS)) $(addprefix ci-flow-,$(CI_LEVELS)) \
	$(addprefix ci-equiv-,$(CI_LEVELS)) $(addprefix ci-early-,$(CI_LEVELS)) $(addprefix ci-checks-,$(CI_LEVELS))

ci:
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory ci-signoff
	$(MAKE) --no-print-directory -j2 ci-flow-fhs_slice ci-flow-fhs_gather
	$(MAKE) --no-print-directory ci-flow-fhs_top
	$(MAKE) --no-print-directory ci-equiv
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-checks
	@echo "CI PASS"

# SIGN-OFF GROUPS
ci-signoff: $(addprefix ci-signoff-,$(CI_LEVELS))

$(addprefix ci-signoff-,$(CI_LEVELS)): ci-signoff-%:
	signoff run signoff/$*.toml --only $(CI_GROUPS) --out $(CI_OUT)/signoff/$*

# FLOW AT FULL SIZE
ci-flow: $(addprefix ci-flow-,$(CI_LEVELS))

# The flow's own report of the stage reached is held to no negative slack,
# no unrouted net and no router violation, or to a row of signoff/pending.
ci_flow_drc = $(if $(filter route final,$(CI_STAGE_$(1))),--drc build/$(1)/reports/5_route_drc.rpt)

$(addprefix ci-flow-,$(CI_LEVELS)): ci-flow-%:
	$(MAKE) --no-print-directory $(CI_STAGE_$*) report-$(CI_STAGE_$*) LEVEL=$*
	$(call ci_own,flow-$*,python3 scripts/check_flow.py --report build/$*/$(CI_STAGE_$*).rpt $(call ci_flow_drc,$*))

# EQUIVALENCE
# The last netlist of each level's flow against its RTL. A failure is never
# held to signoff/pending.
ci-equiv: $(addprefix ci-equiv-,$(CI_LEVELS))
	$(MAKE) --no-print-directory equiv-cases

$(addprefix ci-equiv-,$(CI_LEVELS)): ci-equiv-%:
	$(MAKE) --no-print-directory equiv LEVEL=$*

# EARLY SIGN-OFF
ci-early: $(addprefix ci-early-,$(CI_LEVELS))

$(addprefix ci-early-,$(CI_LEVELS)): ci-early-%:
	signoff run signoff/$*.toml --early $(call ci_early_input,$*)

# OWN LAYOUT CHECKS
ci-checks: $(addprefix ci-checks-,$(CI_LEVELS))

$(addprefix ci-checks-,$(CI_LEVELS)): ci-checks-%:
	$(call ci_own,floorplan-$*,python3 scripts/check_floorplan.py --level $* --def $(call ci_placed,$*) \
		$(call CI_FLOORPLAN_SETTINGS,$*) --netlist build/$*/synth.v $(call CI_PARTITION_LEFS,$*))
	$(call ci_own,vt-$*,python3 scripts/check_vt.py --def $(call ci_placed,$*) $(call CI_PARTITION_LEFS,$*))
	$(call ci_own,spares-$*,python3 scripts/check_spares.py --def $(call ci_placed,$*) $(call CI_PARTITION_LEFS,$*))
	$(call ci_own,line-ends-$*,$(call line_ends,$*,build/$*/final.gds))

# BAD INPUTS
# Each own check must fail on its bad input, and on a missing or unreadable file.
CASES := tests/cases

# $(call ci_must_fail,NAME,COMMAND)
define ci_must_fail
	@echo "--- $(1)"
	@if $(2); then echo "CI: $(1) passed a bad input"; exit 1; else echo "CI: $(1) failed, as it must"; fi
endef

check-cases:
	$(call ci_must_fail,floorplan on a slice with misplaced pins and unpaired banks,\
		python3 scripts/check_floorplan.py --level fhs_slice --def $(CASES)/floorplan_slice_bad.def --settings $(CASES)/slice_settings_bad.mk)
	$(call ci_must_fail,floorplan on a top with 20 um channels,\
		python3 scripts/check_floorplan.py --level fhs_top --def $(CASES)/channel_wide.def --settings $(CASES)/top_settings.mk --lef $(CASES)/partitions.lef)
	$(call ci_must_fail,floorplan on a missing DEF,\
		python3 scripts/check_floorplan.py --level fhs_slice --def $(CASES)/missing.def --settings $(CASES)/slice_settings_good.mk)
	$(call ci_must_fail,SLVT share of 37.5%,python3 scripts/check_vt.py --def $(CASES)/vt_heavy.def)
	$(call ci_must_fail,SLVT share of an unparsed file,python3 scripts/check_vt.py --def $(CASES)/garbage.def)
	$(call ci_must_fail,spares at 0.8% in one corner,python3 scripts/check_spares.py --def $(CASES)/spares_far.def)
	$(call ci_must_fail,spares of a missing DEF,python3 scripts/check_spares.py --def $(CASES)/missing.def)
	$(call ci_must_fail,flow report with negative setup slack,\
		python3 scripts/check_flow.py --report $(CASES)/flow_negative_slack.rpt)
	$(call ci_must_fail,flow report with unrouted nets,\
		python3 scripts/check_flow.py --report $(CASES)/flow_unrouted.rpt --drc $(CASES)/flow_clean_drc.rpt)
	$(call ci_must_fail,router report with a violation,\
		python3 scripts/check_flow.py --report $(CASES)/flow_clean.rpt --drc $(CASES)/flow_router_violation.rpt)
	$(call ci_must_fail,flow report that is missing,\
		python3 scripts/check_flow.py --report $(CASES)/missing.rpt)
	@mkdir -p $(CI_OUT)/cases
	python3 $(CASES)/line_ends_case.py bad $(CI_OUT)/cases/line_ends_bad.gds
	python3 $(CASES)/line_ends_case.py good $(CI_OUT)/cases/line_ends_good.gds
	$(call ci_must_fail,line ends 38 nm apart on M4 and 29 nm on M3,\
		python3 scripts/check_line_ends.py --gds $(CI_OUT)/cases/line_ends_bad.gds --layers M2 M3 M4 M5 M6)
	$(call ci_must_fail,line ends of a missing GDS,\
		python3 scripts/check_line_ends.py --gds $(CI_OUT)/cases/missing.gds --layers M4)
	$(call ci_must_fail,line ends of a layer with no shapes,\
		python3 scripts/check_line_ends.py --gds $(CI_OUT)/cases/line_ends_good.gds --layers M7)
	@echo "--- line ends at the kit's gaps"
	python3 scripts/check_line_ends.py --gds $(CI_OUT)/cases/line_ends_good.gds --layers M2 M3 M4 M5 M6
	@echo "--- floorplan on a slice that meets every target"
	python3 scripts/check_floorplan.py --level fhs_slice --def $(CASES)/floorplan_slice_good.def --settings $(CASES)/slice_settings_good.mk
