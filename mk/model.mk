# PROTOCOL MODELS

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_SET :=
MODEL_CASE :=
MODEL_EXPECT :=

# Passing runs first, then one run per rule with that rule removed. A run
# with MODEL_EXPECT set passes only when the checker stops on that error.
# The variants search on one thread, so that each stops on its shortest
# counterexample and always on the same error. MODEL_CASE names a sed script
# in tests/cases that takes the rule out of the model.
MODEL_PASSES := message message-ways message-cores pipeline
MODEL_VARIANTS := message-o2 message-o3 message-o4 message-o5 message-e4 message-invalidate \
  message-put-error message-victim-wait message-victim-hold \
  message-stale-release message-last-buffer-head message-last-buffer-stage-x message-last-buffer-any \
  pipeline-o1 pipeline-port pipeline-correction pipeline-hold pipeline-count \
  pipeline-slot-stage-x pipeline-queue-bypass
MODEL_CASES := $(wildcard tests/cases/model_*.sed)
MODEL_RUNS := $(MODEL_PASSES) $(MODEL_VARIANTS)

$(MODEL_DIR)/message.ok: private MODEL_SOURCE := ccu_message

$(MODEL_DIR)/message-ways.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-ways.ok: private MODEL_SET := WAY_COUNT=2 POISON=false

$(MODEL_DIR)/message-cores.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-cores.ok: private MODEL_SET := CORE_COUNT=3 LINE_COUNT=1

$(MODEL_DIR)/pipeline.ok: private MODEL_SOURCE := ccu_pipeline

$(MODEL_DIR)/message-o2.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-o2.ok: private MODEL_SET := FIX_O2_BUFFER_FREE=false
$(MODEL_DIR)/message-o2.ok: private MODEL_EXPECT := forwarded line not yet held by L2

$(MODEL_DIR)/message-o3.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-o3.ok: private MODEL_SET := WAY_COUNT=2 POISON=false FIX_O3_PUTM_BUFFER=false
$(MODEL_DIR)/message-o3.ok: private MODEL_EXPECT := deadlock

$(MODEL_DIR)/message-o4.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-o4.ok: private MODEL_SET := FIX_O4_BUFFER_REPLY=false
$(MODEL_DIR)/message-o4.ok: private MODEL_EXPECT := unexpected invalidation

$(MODEL_DIR)/message-o5.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-o5.ok: private MODEL_SET := FIX_O5_WRITE_ORDER=false
$(MODEL_DIR)/message-o5.ok: private MODEL_EXPECT := L2 read overtakes a writeback

$(MODEL_DIR)/message-e4.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-e4.ok: private MODEL_SET := FIX_E4_POISON=false
$(MODEL_DIR)/message-e4.ok: private MODEL_EXPECT := single writer, multiple readers

$(MODEL_DIR)/message-invalidate.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-invalidate.ok: private MODEL_SET := FIX_HOLD_INVALIDATE=false
$(MODEL_DIR)/message-invalidate.ok: private MODEL_EXPECT := single writer, multiple readers

$(MODEL_DIR)/message-put-error.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-put-error.ok: private MODEL_SET := FIX_PUT_ERROR=false
$(MODEL_DIR)/message-put-error.ok: private MODEL_EXPECT := error response leaves the PutM open

$(MODEL_DIR)/message-victim-wait.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-victim-wait.ok: private MODEL_SET := FIX_VICTIM_WAIT=false
$(MODEL_DIR)/message-victim-wait.ok: private MODEL_EXPECT := second recall in flight

$(MODEL_DIR)/message-victim-hold.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-victim-hold.ok: private MODEL_SET := FIX_VICTIM_HOLD=false
$(MODEL_DIR)/message-victim-hold.ok: private MODEL_EXPECT := L2 read overtakes a writeback

$(MODEL_DIR)/message-stale-release.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-stale-release.ok: private MODEL_CASE := tests/cases/model_stale_release.sed
$(MODEL_DIR)/message-stale-release.ok: private MODEL_EXPECT := deadlock

$(MODEL_DIR)/message-last-buffer-head.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-last-buffer-head.ok: private MODEL_CASE := tests/cases/model_last_buffer_head.sed
$(MODEL_DIR)/message-last-buffer-head.ok: private MODEL_EXPECT := deadlock

$(MODEL_DIR)/message-last-buffer-stage-x.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-last-buffer-stage-x.ok: private MODEL_CASE := tests/cases/model_last_buffer_stage_x.sed
$(MODEL_DIR)/message-last-buffer-stage-x.ok: private MODEL_EXPECT := recall finds no free line buffer

$(MODEL_DIR)/message-last-buffer-any.ok: private MODEL_SOURCE := ccu_message
$(MODEL_DIR)/message-last-buffer-any.ok: private MODEL_CASE := tests/cases/model_last_buffer_any.sed
$(MODEL_DIR)/message-last-buffer-any.ok: private MODEL_EXPECT := recall finds no free line buffer

$(MODEL_DIR)/pipeline-o1.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-o1.ok: private MODEL_SET := READ_RULE=1
$(MODEL_DIR)/pipeline-o1.ok: private MODEL_EXPECT := read slot lost

$(MODEL_DIR)/pipeline-port.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-port.ok: private MODEL_SET := READ_RULE=2
$(MODEL_DIR)/pipeline-port.ok: private MODEL_EXPECT := read and write share the SRAM port

$(MODEL_DIR)/pipeline-correction.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-correction.ok: private MODEL_SET := FIX_CORRECTION_WRITE=false
$(MODEL_DIR)/pipeline-correction.ok: private MODEL_EXPECT := lookup misses its set

$(MODEL_DIR)/pipeline-hold.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-hold.ok: private MODEL_SET := BYPASS_HOLD=false UPSETS=false
$(MODEL_DIR)/pipeline-hold.ok: private MODEL_EXPECT := lookup misses its set

$(MODEL_DIR)/pipeline-count.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-count.ok: private MODEL_SET := BYPASS_CORRECTIONS=false
$(MODEL_DIR)/pipeline-count.ok: private MODEL_EXPECT := one upset counted twice

$(MODEL_DIR)/pipeline-slot-stage-x.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-slot-stage-x.ok: private MODEL_CASE := tests/cases/model_slot_stage_x.sed
$(MODEL_DIR)/pipeline-slot-stage-x.ok: private MODEL_EXPECT := read slot lost

$(MODEL_DIR)/pipeline-queue-bypass.ok: private MODEL_SOURCE := ccu_pipeline
$(MODEL_DIR)/pipeline-queue-bypass.ok: private MODEL_CASE := tests/cases/model_queue_bypass.sed
$(MODEL_DIR)/pipeline-queue-bypass.ok: private MODEL_EXPECT := uncontended lookup delayed

$(foreach run,$(MODEL_VARIANTS),$(eval $(MODEL_DIR)/$(run).ok: private MODEL_THREADS := 1))
$(MODEL_DIR)/message-o3.ok: private MODEL_THREADS := 4

# The runs are chained so that make -j never runs two checkers at once.
model_chain = $(if $(word 2,$(1)),$(eval $(MODEL_DIR)/$(word 2,$(1)).ok: | $(MODEL_DIR)/$(word 1,$(1)).ok)$(call model_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call model_chain,$(MODEL_RUNS))

.PHONY: model model-always
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .ok,$(MODEL_RUNS)))
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

model-always:

$(MODEL_DIR)/%.ok: model/ccu_message.m model/ccu_pipeline.m mk/model.mk $(MODEL_CASES) model-always
	@rm -f $@
	@command -v rumur > /dev/null || { echo "$*: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@cp model/$(MODEL_SOURCE).m $(MODEL_DIR)/$*.m
	@if [ -n '$(MODEL_CASE)' ]; then \
	  test -f '$(MODEL_CASE)' || { echo "$*: no case $(MODEL_CASE)"; exit 1; }; \
	  sed -f '$(MODEL_CASE)' model/$(MODEL_SOURCE).m > $(MODEL_DIR)/$*.m || exit 1; \
	  ! cmp -s model/$(MODEL_SOURCE).m $(MODEL_DIR)/$*.m || { echo "$*: $(MODEL_CASE) changes nothing"; exit 1; }; \
	fi
	@for setting in $(MODEL_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[A-Za-z0-9_]*;/\1$$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name *: *$$value;" $(MODEL_DIR)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, undecided after $(MODEL_SECONDS) s"; exit 1; \
	elif [ -z '$(MODEL_EXPECT)' ] && [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "$*: pass, $$states, $$seconds s"; \
	elif [ -n '$(MODEL_EXPECT)' ] && [ $$status -eq 1 ] && grep -qF '$(MODEL_EXPECT)' $(MODEL_DIR)/$*.log; then \
	  echo "$*: counterexample as expected ($(MODEL_EXPECT)), $$states, $$seconds s"; \
	else \
	  echo "$*: FAIL, exit $$status, see $(MODEL_DIR)/$*.log"; \
	  grep -A2 "error trace for the error" $(MODEL_DIR)/$*.log | tail -1; \
	  exit 1; \
	fi
	@touch $@
