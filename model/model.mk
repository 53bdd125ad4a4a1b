# ============================================================================
# model.mk : Murphi protocol models, run with rumur
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS  := -O2 -mcx16 -std=gnu11

# ---------------------------------------------------------------- runs
# Each run names its model, the constants it changes and, for a variant
# without one of the fixes, the property that must fail (an extended regular
# expression). A design run must end with no error inside the time limit.
MODEL_RUNS := message message_retry_rule3 message_retry_rule2 message_retry_rule1 \
              message_retry_rule0 message_write_rule0 message_list_rule0 \
              message_fence_rule0 message_flush message_flush_rule0 \
              pipeline pipeline_buffers2 pipeline_forward_rule0 pipeline_bypass_rule1

model_message                := message
model_message_retry_rule3    := message
model_message_retry_rule2    := message
model_message_retry_rule1    := message
model_message_retry_rule0    := message
model_message_write_rule0    := message
model_message_list_rule0     := message
model_message_fence_rule0    := message
model_message_flush          := message
model_message_flush_rule0    := message
model_pipeline               := pipeline
model_pipeline_buffers2      := pipeline
model_pipeline_forward_rule0 := pipeline
model_pipeline_bypass_rule1  := pipeline

set_message_retry_rule3    := RETRY_RULE=3
set_message_retry_rule2    := RETRY_RULE=2
set_message_retry_rule1    := RETRY_RULE=1
set_message_retry_rule0    := RETRY_RULE=0
set_message_write_rule0    := WRITE_RULE=0
set_message_list_rule0     := LIST_RULE=0
set_message_fence_rule0    := FENCE_RULE=0
set_message_flush          := FLUSHES=1 ENTRIES=2
set_message_flush_rule0    := FLUSHES=1 ENTRIES=2 FLUSH_RULE=0
set_pipeline_buffers2      := LINE_BUFFERS=2 PENDS=2 WAYS=2 FWB=4
set_pipeline_forward_rule0 := FORWARD_RULE=0 LINE_BUFFERS=2 PENDS=2 WAYS=2 FWB=4
set_pipeline_bypass_rule1  := BYPASS_RULE=1

expect_message_retry_rule3    := operations on one line take effect in acceptance order
expect_message_retry_rule2    := operations on one line take effect in acceptance order
expect_message_retry_rule1    := operations on one line take effect in acceptance order
expect_message_retry_rule0    := operations on one line take effect in acceptance order
expect_message_write_rule0    := write leaves east once, with its own beats
expect_message_list_rule0     := operations on one line take effect in acceptance order
expect_message_fence_rule0    := held on a known pending line
expect_message_flush_rule0    := flush done leaves every earlier operation in DRAM
expect_pipeline_forward_rule0 := a line is never filled twice
expect_pipeline_bypass_rule1  := the merged word and DRAM hold the last operation|a read returns the value left by earlier operations

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_DIR):
	mkdir -p $@

# ---------------------------------------------------------------- one run
# The verifier exits non-zero on an error, so its status is kept and the log
# decides. The recipe also runs under bash -e -o pipefail from the top
# Makefile, so a grep that finds nothing must not end it. A time-out, a
# compile error or a missing summary fails the run.
$(addprefix model-,$(MODEL_RUNS)): model-%: | $(MODEL_DIR)
	cp model/mdc_$(model_$*).m $(MODEL_DIR)/$*.m
	@for setting in $(set_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: *[0-9]*;/  $$name: $$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_DIR)/$*.m || { echo "model-$*: FAIL, no constant $$name"; exit 1; }; \
	done
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$*.log | sed 's/^\s*//' || true); \
	failed=$$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|cover .* not hit' $(MODEL_DIR)/$*.log | head -1 | sed 's/^\s*//' || true); \
	if [ $$status -eq 124 ] || [ -z "$$summary" ]; then \
	  echo "model-$*: FAIL, no result within $(MODEL_TIMEOUT) s (exit $$status)"; exit 1; \
	fi; \
	if [ -z "$(expect_$*)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "model-$*: pass, $$summary"; \
	  else \
	    echo "model-$*: FAIL, $$failed"; exit 1; \
	  fi; \
	else \
	  if echo "$$failed" | grep -qE "$(expect_$*)"; then \
	    echo "model-$*: expected failure ($(expect_$*)), $$summary"; \
	  else \
	    echo "model-$*: FAIL, expected '$(expect_$*)', got '$$failed'"; exit 1; \
	  fi; \
	fi
