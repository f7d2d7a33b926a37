# ============================================================================
# Makefile : Murphi protocol models and reference model tests
# ============================================================================

MODEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR  ?= $(abspath $(MODEL_DIR)/../build/model)
PYTHON     ?= python3
RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS  := --threads $(THREADS) --pack-state off --quiet
MODEL_CFLAGS := -O2 -mcx16

# ----------------------------------------------------------------------------
# Models and plan-rule switches
# ----------------------------------------------------------------------------
# Each switch puts back one rule as the plan first stated it. The model must
# then fail with the error given here, which is the counterexample of the
# review finding that the rule fixes.

DEADLOCK_msch_msg  := stuck
DEADLOCK_msch_pipe := off

SWITCHES := msch_msg:EARLY_RD_CREDIT:down.bus.waits \
            msch_msg:WAIT_SKIPS_INTAKE:read.returns.other.data \
            msch_msg:NO_WRITE_START_RULE:read.returns.other.data \
            msch_msg:RESTORE_SIDEBAND:restore.reads.a.checkpoint.slot.before \
            msch_pipe:PLAN_SUSPEND_RULES:no.deadlock \
            msch_pipe:NO_FORCED_RESUME:resumes.in.bounded.time \
            msch_pipe:NO_WRITE_START_RULE:half-programmed \
            msch_pipe:NO_VERIFY_AGE:VERIFY.waits.a.bounded

.PHONY: model murphi plan-rules reference clean tools run-variant
.SECONDARY:

model: murphi plan-rules

tools:
	@command -v $(RUMUR) > /dev/null || { echo "FAIL model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(BUILD_DIR)/%.c: $(MODEL_DIR)/murphi/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# run_verifier: name, binary, expected error (empty for a pass)

define run_verifier
	@log=$(BUILD_DIR)/$(1).log; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(2) > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $(1): time-out after $(TIME_LIMIT) s"; exit 1; \
	elif [ -z "$(3)" ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $$log && [ -n "$$states" ]; then \
	    echo "PASS $(1): $$states states, $$seconds s"; \
	  else \
	    echo "FAIL $(1): see $$log"; grep -A2 "error trace for" $$log | tail -1; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -q -e "$(3)" $$log; then \
	  echo "PASS $(1): counterexample found as expected ($$states states)"; \
	else \
	  echo "FAIL $(1): expected an error matching '$(3)', see $$log"; exit 1; \
	fi
endef

murphi: $(BUILD_DIR)/msch_msg $(BUILD_DIR)/msch_pipe
	$(call run_verifier,msch_msg,$(BUILD_DIR)/msch_msg,)
	$(call run_verifier,msch_pipe,$(BUILD_DIR)/msch_pipe,)

plan-rules: | tools
	@for entry in $(SWITCHES); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; pattern=$${rest#*:}; \
	  name=$${model}_$${switch}; \
	  sed "s/^\(  $$switch *:\) false;/\1 true;/" $(MODEL_DIR)/murphi/$$model.m > $(BUILD_DIR)/$$name.m; \
	  grep -q "^  $$switch *: true;" $(BUILD_DIR)/$$name.m || { echo "FAIL $$name: switch not found"; exit 1; }; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile BUILD_DIR=$(BUILD_DIR) \
	    VARIANT=$$name VARIANT_MODEL=$$model PATTERN="$$pattern" run-variant || exit 1; \
	done

run-variant:
	@$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$(VARIANT_MODEL)) \
	  --output $(BUILD_DIR)/$(VARIANT).c $(BUILD_DIR)/$(VARIANT).m
	@$(CC) $(MODEL_CFLAGS) -o $(BUILD_DIR)/$(VARIANT) $(BUILD_DIR)/$(VARIANT).c -lpthread
	$(call run_verifier,$(VARIANT),$(BUILD_DIR)/$(VARIANT),$(PATTERN))

reference:
	cd $(MODEL_DIR)/.. && $(PYTHON) -m pytest -q tests/test_model.py

clean:
	rm -rf $(BUILD_DIR)
