BUILD ?= build
MODEL_DIR ?= model
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# each run is a model, constant settings and the expected result: pass, or text that the
# verifier must print for an expected counterexample

MODEL_RUNS := \
  messages_today \
  messages_next \
  messages_exempt_any_host \
  messages_eco_writeback_class \
  messages_eco_shared_queue \
  messages_eco \
  messages_eco_any_write \
  messages_eco_writeback_only \
  messages_no_fence \
  messages_no_mask \
  messages_exempt_visible \
  messages_exempt_visible_hold \
  pipeline \
  pipeline_drain \
  pipeline_single_register \
  pipeline_hold_refused \
  pipeline_no_withhold \
  pipeline_no_mask

messages_today_SOURCE := messages
messages_today_EXPECT := pass

messages_next_SOURCE := messages
messages_next_SET := NEXT_STEPPING=true
messages_next_EXPECT := deadlock

# three entries, so that the tracker-full deadlock of messages_next cannot end the run first
messages_exempt_any_host_SOURCE := messages
messages_exempt_any_host_SET := NEXT_STEPPING=true EXEMPT_ANY_WRITE=true ENTRY_COUNT=3
messages_exempt_any_host_EXPECT := the last write" failed

messages_eco_writeback_class_SOURCE := messages
messages_eco_writeback_class_SET := NEXT_STEPPING=true RESERVE=1 RESERVE_WRITES=2
messages_eco_writeback_class_EXPECT := pass

messages_eco_shared_queue_SOURCE := messages
messages_eco_shared_queue_SET := NEXT_STEPPING=true RESERVE=1 RESERVE_WRITES=2 SHARED_WRITE_QUEUE=true
messages_eco_shared_queue_EXPECT := deadlock

messages_eco_SOURCE := messages
messages_eco_SET := NEXT_STEPPING=true RESERVE=1 RESERVE_WRITES=1 SHARED_WRITE_QUEUE=true EXEMPT_ANY_WRITE=true
messages_eco_EXPECT := deadlock

messages_eco_any_write_SOURCE := messages
messages_eco_any_write_SET := NEXT_STEPPING=true RESERVE=1 RESERVE_WRITES=0
messages_eco_any_write_EXPECT := deadlock

messages_eco_writeback_only_SOURCE := messages
messages_eco_writeback_only_SET := NEXT_STEPPING=true RESERVE=1 RESERVE_WRITES=1 VOLUNTARY_WRITES=false
messages_eco_writeback_only_EXPECT := pass

messages_no_fence_SOURCE := messages
messages_no_fence_SET := SNOOP_FENCE=false
messages_no_fence_EXPECT := invariant "directory lists every copy" failed

messages_no_mask_SOURCE := messages
messages_no_mask_SET := VICTIM_MASK=false
messages_no_mask_EXPECT := invariant "one live entry per line" failed

messages_exempt_visible_SOURCE := messages
messages_exempt_visible_SET := EXEMPT_WRITE_VISIBLE=true
messages_exempt_visible_EXPECT := host write ordered while another host holds the line

messages_exempt_visible_hold_SOURCE := messages
messages_exempt_visible_hold_SET := EXEMPT_WRITE_VISIBLE=true EVICTION_HOLDS_BIRSP=true
messages_exempt_visible_hold_EXPECT := pass

# the liveness proof dominates the run time, so four requests are checked for safety and
# three for liveness
pipeline_SOURCE := pipeline
pipeline_SET := REQUEST_BUDGET=4 LIVENESS=off
pipeline_EXPECT := pass

pipeline_drain_SOURCE := pipeline
pipeline_drain_SET := REQUEST_BUDGET=3
pipeline_drain_EXPECT := pass

pipeline_single_register_SOURCE := pipeline
pipeline_single_register_SET := REQUEST_BUDGET=3 WRITE_REGISTERS=1
pipeline_single_register_EXPECT := directory write register overrun

pipeline_hold_refused_SOURCE := pipeline
pipeline_hold_refused_SET := REQUEST_BUDGET=3 ROTATE_REFUSED=false
pipeline_hold_refused_EXPECT := liveness property "requests drain" violated

pipeline_no_withhold_SOURCE := pipeline
pipeline_no_withhold_SET := REQUEST_BUDGET=3 WITHHOLD_ACCEPT=false
pipeline_no_withhold_EXPECT := tag read and directory write in one cycle

pipeline_no_mask_SOURCE := pipeline
pipeline_no_mask_SET := REQUEST_BUDGET=3 VICTIM_MASK=false
pipeline_no_mask_EXPECT := victim is a way held by a waiting read

# NAME=VALUE rewrites the constant, LIVENESS=off drops the liveness property
model_sed = $(foreach setting,$(1),$(if $(filter LIVENESS=off,$(setting)),-e 's/^liveness/-- liveness/',-e 's/^\(  $(word 1,$(subst =, ,$(setting))):\).*;/\1 $(word 2,$(subst =, ,$(setting)));/'))

# one verifier at a time, also under make -j
define model_after
$(MODEL_BUILD)/$(2).result: | $(MODEL_BUILD)/$(1).result
endef
$(foreach i,$(shell seq 2 $(words $(MODEL_RUNS))),$(eval $(call model_after,$(word $(shell expr $(i) - 1),$(MODEL_RUNS)),$(word $(i),$(MODEL_RUNS)))))

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)
	@printf '%-30s %-8s %14s %10s\n' run result states seconds
	@for run in $(MODEL_RUNS); do cat $(MODEL_BUILD)/$$run.result; done

define model_source
$(MODEL_BUILD)/$(1).result: $(MODEL_DIR)/$($(1)_SOURCE).m
endef
$(foreach run,$(MODEL_RUNS),$(eval $(call model_source,$(run))))

$(MODEL_BUILD)/%.result: $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e "" $(call model_sed,$($*_SET)) $(MODEL_DIR)/$($*_SOURCE).m > $(MODEL_BUILD)/$*.m
	for setting in $(filter-out LIVENESS=off,$($*_SET)); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $(MODEL_BUILD)/$*.m || { echo "$*: $$setting not applied"; exit 1; }; \
	done
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ '$($*_EXPECT)' = pass ]; then \
	  grep -q 'No error found' $(MODEL_BUILD)/$*.log && [ $$status -eq 0 ] || { echo "$*: error found, see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	  result=pass; \
	else \
	  grep -qF '$($*_EXPECT)' $(MODEL_BUILD)/$*.log || { echo "$*: expected counterexample not found, see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	  result=expected; \
	fi; \
	printf '%-30s %-8s %14s %10s\n' $* $$result "$$states" $$seconds > $@
