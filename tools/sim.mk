# TOP-LEVEL SIMULATION
SIM_OUT := $(CURDIR)/build/bench/sim
SIM_JSON := designs/fhs_top.json
SIM_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_JSON))
# runs as in the design description, with spaces inside a run written as @
SIM_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(r.replace(" ", "@") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_JSON))
SIM_MODELS := $(shell cat tools/sim/models.f)
SIM_BENCH := $(shell cat tools/sim/bench.f)
SIM_PERIOD := +period_ns=0.7407
# each run's wall-time limit, as sign-off holds it
SIM_SECONDS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' $(SIM_JSON))

.PHONY: sim-bench sim-bench-poppy sim-xcheck sim-bench-lanes8 sim-lanes24-fails

# Verilator, two states
$(SIM_OUT)/verilator/fhs_tb: $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_OUT)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module fhs_tb --Mdir $(SIM_OUT)/verilator/obj --build-jobs 4 -o fhs_tb $^
	cp $(SIM_OUT)/verilator/obj/fhs_tb $@

# A run passes when the last line it prints, before the simulator's own report, is BENCH PASS.
# $(call sim_runs,BINARY,RUNS)
define sim_runs
	@failed=0; \
	for run in $(2); do \
		args=`echo $$run | tr @ ' '`; \
		log=$(dir $(1))`echo $$run | tr -c 'a-z0-9_\n' _`.log; \
		timeout $(SIM_SECONDS) $(1) $$args $(SIM_PERIOD) > $$log 2>&1; \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "pass $$args"; \
		else echo "FAIL $$args (see $$log)"; failed=1; fi; \
	done; \
	grep -H '^FIGURE' $(dir $(1))*.log || true; \
	test $$failed = 0
endef

sim-bench: $(SIM_OUT)/verilator/fhs_tb
	$(call sim_runs,$(SIM_OUT)/verilator/fhs_tb,$(SIM_RUNS))

# LANES 8, built in its own folder
SIM_LANES8_RUNS := +test=workload +test=formats +test=widths +test=race +test=cache +test=pacing

# The partitions take no parameter from the top, since they are hardened at
# their default, so the 8-lane build compiles copies of the RTL whose
# default is 8.
SIM_LANES8_RTL := $(addprefix $(SIM_OUT)/lanes8/,$(SIM_RTL))

$(SIM_LANES8_RTL): $(SIM_OUT)/lanes8/%: %
	@mkdir -p $(dir $@)
	sed 's/parameter LANES = 16/parameter LANES = 8/' $< > $@

$(SIM_OUT)/lanes8/fhs_tb: $(SIM_MODELS) $(SIM_LANES8_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_OUT)/lanes8
	grep -q 'parameter LANES = 8' $(SIM_OUT)/lanes8/rtl/fhs_slice.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -GLANES=8 \
		--top-module fhs_tb --Mdir $(SIM_OUT)/lanes8/obj --build-jobs 4 -o fhs_tb $^
	cp $(SIM_OUT)/lanes8/obj/fhs_tb $@

sim-bench-lanes8: $(SIM_OUT)/lanes8/fhs_tb
	$(call sim_runs,$(SIM_OUT)/lanes8/fhs_tb,$(SIM_LANES8_RUNS))

# LANES 24 must stop elaboration, and for its own reason: the same command
# elaborates at 16, and the error names the LANES check. The top is
# elaborated on its own, since the bench passes it no parameter.
SIM_BAD_LANES ?= 24

sim-lanes24-fails: $(SIM_MODELS) $(SIM_RTL)
	@mkdir -p $(SIM_OUT)/lanes24
	verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -GLANES=16 \
		--top-module fhs_top --Mdir $(SIM_OUT)/lanes24/obj16 $^ > $(SIM_OUT)/lanes24/lanes16.log 2>&1 \
		|| { tail -n 5 $(SIM_OUT)/lanes24/lanes16.log; echo "the top does not elaborate at LANES 16"; exit 1; }
	@if verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -GLANES=$(SIM_BAD_LANES) \
		--top-module fhs_top --Mdir $(SIM_OUT)/lanes24/obj $^ > $(SIM_OUT)/lanes24/lanes$(SIM_BAD_LANES).log 2>&1; then \
		echo "FAIL: fhs_top elaborates at LANES $(SIM_BAD_LANES)"; exit 1; \
	fi
	@grep '^%Error' $(SIM_OUT)/lanes24/lanes$(SIM_BAD_LANES).log | grep -i 'unsupported_lanes' \
		|| { grep '^%Error' $(SIM_OUT)/lanes24/lanes$(SIM_BAD_LANES).log | head -n 5; \
		     echo "FAIL: elaboration at LANES $(SIM_BAD_LANES) stopped, but not at the LANES check"; exit 1; }
	@echo "pass: elaboration at LANES $(SIM_BAD_LANES) stops at the LANES check"

# CI runs both ahead of the sign-off groups, as own checks held to signoff/pending
.PHONY: ci-bench-lanes
ci-signoff: ci-bench-lanes

ci-bench-lanes:
	$(if $(value ci_own),,@echo "CI: the own-check rule of flow/ci.mk is missing"; exit 1)
	$(call ci_own,bench-lanes8,$(MAKE) --no-print-directory sim-bench-lanes8)
	$(call ci_own,lanes24-fails,$(MAKE) --no-print-directory sim-lanes24-fails)

# poppy, four states
$(SIM_OUT)/poppy/fhs_top.f: tools/sim/models.f tools/sim/bench.f $(SIM_JSON)
	@mkdir -p $(SIM_OUT)/poppy
	cat tools/sim/models.f > $@
	for file in $(SIM_RTL); do echo $$file >> $@; done

sim-bench-poppy: $(SIM_OUT)/poppy/fhs_top.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
		args=`echo $$run | tr @ ' '`; \
		log=$(SIM_OUT)/poppy/`echo $$run | tr -c 'a-z0-9_\n' _`.log; \
		if poppy sim -f $(SIM_OUT)/poppy/fhs_top.f -f tools/sim/bench.f --top fhs_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
			--seed 1 $$args $(SIM_PERIOD) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; then echo "pass $$args"; \
		else echo "FAIL $$args (see $$log)"; failed=1; fi; \
	done; \
	test $$failed = 0

# No control output of fhs_top may be unknown once reset has acted
sim-xcheck: $(SIM_OUT)/poppy/fhs_top.f
	poppy sim -f $(SIM_OUT)/poppy/fhs_top.f -f tools/sim/xcheck.f --top fhs_xcheck_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
		--seed 1 > $(SIM_OUT)/poppy/xcheck.log 2>&1 || { tail -n 3 $(SIM_OUT)/poppy/xcheck.log; exit 1; }
	grep -qx 'BENCH PASS' $(SIM_OUT)/poppy/xcheck.log
	@tail -n 2 $(SIM_OUT)/poppy/xcheck.log
