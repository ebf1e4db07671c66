# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := rsq_frames rsq_slots
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CC := cc -std=gnu11 -O2 -mcx16

MODEL_FRAMES_RULES := JOIN_WALK HOLD_UNREAD_SLOT MASK_UNREAD_SLOTS DROP_OLD_COUNT GUARD_AFTER_FIRST_FRAME ADMIT_BY_QUEUE RETURN_HELD_ENTRIES SIZE_QUEUE_BY_PAGES
MODEL_SLOTS_RULES := BYPASS JOIN_WALK PICK_AFTER_STEP HOLD_UNREAD_SLOT
MODEL_FAILURE := 'Assertion failed|invariant .* failed|violated|read of undefined'

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (Debian package rumur)"; exit 1; }

# Generate, compile and run one verifier: $(1) source, $(2) name
define model_run
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@echo "model: running $(2), limit $(MODEL_SECONDS) s"
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1
endef

# Run both models, which must pass
model: model-tool
	@set -e; for name in $(MODEL_NAMES); do \
	  $(MAKE) --no-print-directory model-one MODEL_SOURCE=$(MODEL_DIR)/$$name.m MODEL_NAME=$$name || \
	    { echo "model: $$name FAILED, see $(MODEL_BUILD)/$$name.log"; exit 1; }; \
	  grep -E "No error found|states, .* rules fired" $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	done

.PHONY: model-one
model-one:
	$(call model_run,$(MODEL_SOURCE),$(MODEL_NAME))

# Turn off each protocol rule in turn, and expect the model to fail
model-faults: model-tool
	@set -e; mkdir -p $(MODEL_BUILD); \
	for rule in $(MODEL_FRAMES_RULES); do \
	  sed "s/^  $$rule : true;/  $$rule : false;/" $(MODEL_DIR)/rsq_frames.m > $(MODEL_BUILD)/rsq_frames_$$rule.m; \
	  if $(MAKE) --no-print-directory model-one MODEL_SOURCE=$(MODEL_BUILD)/rsq_frames_$$rule.m MODEL_NAME=rsq_frames_$$rule >/dev/null 2>&1; then \
	    echo "model: rsq_frames without $$rule passed, expected a failure"; exit 1; fi; \
	  grep -q -E 'error trace|violated' $(MODEL_BUILD)/rsq_frames_$$rule.log || \
	    { echo "model: rsq_frames without $$rule did not run to a counterexample"; exit 1; }; \
	  echo "model: rsq_frames without $$rule fails: $$(grep -m1 -E $(MODEL_FAILURE) $(MODEL_BUILD)/rsq_frames_$$rule.log | sed 's/^[[:space:]]*//; s/^Assertion failed: .*: //')"; \
	done; \
	for rule in $(MODEL_SLOTS_RULES); do \
	  sed "s/^  $$rule : true;/  $$rule : false;/" $(MODEL_DIR)/rsq_slots.m > $(MODEL_BUILD)/rsq_slots_$$rule.m; \
	  if $(MAKE) --no-print-directory model-one MODEL_SOURCE=$(MODEL_BUILD)/rsq_slots_$$rule.m MODEL_NAME=rsq_slots_$$rule >/dev/null 2>&1; then \
	    echo "model: rsq_slots without $$rule passed, expected a failure"; exit 1; fi; \
	  grep -q -E 'error trace|violated' $(MODEL_BUILD)/rsq_slots_$$rule.log || \
	    { echo "model: rsq_slots without $$rule did not run to a counterexample"; exit 1; }; \
	  echo "model: rsq_slots without $$rule fails: $$(grep -m1 -E $(MODEL_FAILURE) $(MODEL_BUILD)/rsq_slots_$$rule.log | sed 's/^[[:space:]]*//; s/^Assertion failed: .*: //')"; \
	done
