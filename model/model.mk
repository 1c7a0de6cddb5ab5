# PROTOCOL MODELS
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_SECONDS := 300

# run name, model, sed edits, then pass or the messages (as an extended
# regular expression) one of which the run must stop with
define model_run
	@echo "model $(1)"
	@sed -e 's/^//' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $(1): ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -ne 0 ]; then grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log; echo "model $(1): FAILED"; exit 1; fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -A2 -E 'error trace for|liveness property .* violated' $(MODEL_BUILD)/$(1).log | grep -qE "$(4)"; then echo "model $(1): expected to fail with: $(4)"; exit 1; fi; \
	  echo "model $(1): fails as expected"; \
	fi
endef

MODEL_CC ?= cc

# a hold too short shows as either fault, whichever thread finds one first
MODEL_HOLD_FAULTS := access took effect twice between core resets|acknowledge while the access waits out a core reset

# Each faulty variant after the four models must stop with its own check,
# which shows that the check can fail.
.PHONY: model model-tools
model: model-tools
	$(call model_run,register_port,register_port,,pass)
	$(call model_run,beat_hub_a0,beat_hub,,pass)
	$(call model_run,beat_hub_a1,beat_hub,-e 's/PRIORITY_A1 : false;/PRIORITY_A1 : true;/' -e 's/HEAD_WAIT_LIMIT : 5; /HEAD_WAIT_LIMIT : 2; /',pass)
	$(call model_run,slice_pipeline,slice_pipeline,,pass)
	$(call model_run,register_port_no_hold,register_port,-e 's/HOLD_CYCLES : 24;/HOLD_CYCLES : 0;/',$(MODEL_HOLD_FAULTS))
	$(call model_run,register_port_hold_16,register_port,-e 's/HOLD_CYCLES : 24;/HOLD_CYCLES : 16;/',$(MODEL_HOLD_FAULTS))
	$(call model_run,register_port_arm_in_hold,register_port,-e 's/HOLD_CYCLES : 24;/HOLD_CYCLES : 23;/' -e 's/ARM_IN_HOLD : false;/ARM_IN_HOLD : true;/',$(MODEL_HOLD_FAULTS))
	$(call model_run,register_port_read_data_reset,register_port,-e 's/RDATA_RESET : false;/RDATA_RESET : true;/',port sampled read data while it changed)
	$(call model_run,register_port_ack_3,register_port,-e 's/ACK_HIDE_TICKS : 4;/ACK_HIDE_TICKS : 3;/',reg_ack low while the core is in reset)
	$(call model_run,register_port_wait_7,register_port,-e 's/WAIT_LIMIT : 8;/WAIT_LIMIT : 7;/',access not finished in time)
	$(call model_run,register_port_late_sample,register_port,-e 's/SAMPLE_AT_RELEASE : true;/SAMPLE_AT_RELEASE : false;/',core performed an access that is not outstanding|read data belongs to another access)
	$(call model_run,register_port_ack_from_sample,register_port,-e 's/ACK_NEEDS_REQUEST : true;/ACK_NEEDS_REQUEST : false;/' -e 's/WAIT_LIMIT : 8;/WAIT_LIMIT : 9;/',reg_ack rose without a request)
	$(call model_run,beat_hub_no_withhold,beat_hub,-e 's/WITHHOLD : true;/WITHHOLD : false;/',tile write not sent within 8 cycles)
	$(call model_run,beat_hub_no_clear,beat_hub,-e 's/WRITER_CLEARS : true;/WRITER_CLEARS : false;/',beat mixed a tag and sectors of different versions)
	$(call model_run,beat_hub_no_lockstep,beat_hub,-e 's/LOCKSTEP : true;/LOCKSTEP : false;/',eligible beat request waited too long)
	$(call model_run,beat_hub_late_tag,beat_hub,-e 's/TAG_WRITE_STAGE : 0;/TAG_WRITE_STAGE : 1;/',beat read a tag out of order)
	$(call model_run,beat_hub_wait_4,beat_hub,-e 's/HEAD_WAIT_LIMIT : 5;/HEAD_WAIT_LIMIT : 4;/',eligible beat request waited too long)
	$(call model_run,beat_hub_a1_wait_1,beat_hub,-e 's/PRIORITY_A1 : false;/PRIORITY_A1 : true;/' -e 's/HEAD_WAIT_LIMIT : 5; /HEAD_WAIT_LIMIT : 1; /',eligible beat request waited too long)

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: no C compiler $(MODEL_CC)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# SLICE PIPELINE FAULTS
# Kept out of make model. Sector writes that reach the banks sooner than
# beats do must show the beat that reads new sectors under the old tag.
.PHONY: model-race
model-race: model-tools
	$(call model_run,slice_pipeline_write_delay_0,slice_pipeline,-e 's/WRITE_DELAY : 2;/WRITE_DELAY : 0;/',beat read sectors under another tag than its lookup found)
	$(call model_run,slice_pipeline_late_tag,slice_pipeline,-e 's/TAG_WRITE_STAGE : 0;/TAG_WRITE_STAGE : 1;/',beat result differs from the tile as taken)
	$(call model_run,slice_pipeline_tag_repeated,slice_pipeline,-e 's/^      step := 0;/      step := step;/' -e '/^      undefine next_tag;/d',replacement finishes)
