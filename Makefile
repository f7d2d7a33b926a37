# ==============================================================================
# Makefile : Yuma-MSCH builds, checks and sign-off
# ==============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON  ?= python3
SIGNOFF ?= signoff

include flow/chan.mk
include flow/top.mk
include flow/sim.mk
include flow/checks.mk
include flow/hold_classes.mk
include flow/views.mk

.PHONY: all model test lock function mutants early ci views signoff signoff-chan signoff-top checks-bad sim-bad

all: ci

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Project tests
# ------------------------------------------------------------------------------

test:
	$(PYTHON) -m pytest -q tests

lock:
	$(SIGNOFF) lock

# Both levels share the top's bench, so the partition is tested where it
# stands. Coverage runs beside the bench from RTL freeze on.
function:
	$(SIGNOFF) run signoff/msch_chan.toml --only lock,design,bench,coverage --out build/ci/function_msch_chan
	$(SIGNOFF) run signoff/yuma_msch.toml --only lock,design,bench,coverage --out build/ci/function_yuma_msch

mutants:
	$(SIGNOFF) run signoff/msch_chan.toml --only mutants --out build/ci/mutants_msch_chan
	$(SIGNOFF) run signoff/yuma_msch.toml --only mutants --out build/ci/mutants_yuma_msch

# The reset and divider simulations on the RTL, and each simulation check's
# failing case.
sim-rtl:
	$(MAKE) --no-print-directory sim-reset sim-dividers SIM_DESIGNS=rtl SIM_SEEDS=1

sim-bad: sim-reset-bad sim-dividers-bad

early: chan-place top-chan-views top-synth
	$(SIGNOFF) run signoff/msch_chan.toml --early $(CHAN_RESULTS)/3_place.odb --out build/ci/early_msch_chan
	$(SIGNOFF) run signoff/yuma_msch.toml --early $(TOP_BUILD)/synth.v --out build/ci/early_yuma_msch

ci: lock test function mutants sim-rtl sim-bad chan-ci chan-check-floorplan-bad early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CORES     ?= 6
SIGNOFF_TOP_CORES ?= 12

# Both levels from their sources, the command at each level, then the own
# checks and simulations on the final databases. The partition's sign-off runs
# beside the top's flow once the partition's ECO is done, and the simulations
# beside the checks; each of those writes its own log under build/signoff_logs.
# Every step runs, and any failure fails the target at the end, but the
# partition's sign-off does not start without the partition's ECO database,
# whose rule it would otherwise run again beside the top's steps (run
# signoff_1).
signoff-chan: chan-eco
	$(SIGNOFF) run signoff/msch_chan.toml -j $(SIGNOFF_CORES) --out build/signoff/msch_chan

signoff-top: top-eco
	$(SIGNOFF) run signoff/yuma_msch.toml -j $(SIGNOFF_TOP_CORES) --out build/signoff/yuma_msch

SIGNOFF_LOGS := $(ROOT)/build/signoff_logs
SIGNOFF_STEP  = $(MAKE) --no-print-directory $(1) TOP_CHAN_ODB=$(CHAN_ECO_RESULTS)/6_final.odb \
	TOP_CHAN_SPEF=$(CHAN_ECO_RESULTS)/6_final.spef

signoff:
	mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	step() { echo "signoff: make $$1 ($$(date -u +%H:%M) UTC)"; \
		$(call SIGNOFF_STEP,$$1) || { status=1; echo "signoff: FAILED make $$1"; }; }; \
	beside() { echo "signoff: make $$1 beside the next steps, log $(SIGNOFF_LOGS)/$$1.log ($$(date -u +%H:%M) UTC)"; \
		( $(call SIGNOFF_STEP,$$1) > $(SIGNOFF_LOGS)/$$1.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$1.status ) & }; \
	joined() { wait; tail -n 20 $(SIGNOFF_LOGS)/$$1.log; \
		test "$$(cat $(SIGNOFF_LOGS)/$$1.status 2>/dev/null)" = 0 || { status=1; echo "signoff: FAILED make $$1"; }; }; \
	rm -f $(SIGNOFF_LOGS)/*.status; \
	step chan-final; step chan-eco; \
	if test -f $(CHAN_ECO_RESULTS)/6_final.gds; then beside signoff-chan; \
	else echo "not started: no partition ECO database" > $(SIGNOFF_LOGS)/signoff-chan.log; \
		echo 1 > $(SIGNOFF_LOGS)/signoff-chan.status; fi; \
	step top-chan-views; step top-final; step top-eco; \
	joined signoff-chan; \
	step signoff-top; step views; \
	beside sim; step checks; joined sim; \
	step checks-bad; step sim-scan-bad; \
	echo "signoff: end ($$(date -u +%H:%M) UTC), status $$status"; \
	exit $$status
