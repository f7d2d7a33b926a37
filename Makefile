# ==============================================================================
# Makefile : Yuma-MSCH builds, checks and sign-off
# ==============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON  ?= python3
SIGNOFF ?= signoff

# A check run on a bad case prints that run's output indented under a
# heading, so that the FAIL lines which the case must give do not read as
# failures of the build, and then one verdict line of its own. bad_case_output
# takes the case's name and log; bad_case_verdict, appended to the test of the
# expected status and lines, takes the case's name.
bad_case_output  = echo "$(1): output of the check on its bad case, which must fail:"; sed 's/^/    /' $(2)
bad_case_verdict = && echo "PASS  $(1): the check failed on its bad case, as it must" \
	|| { echo "FAIL  $(1): the check did not fail on its bad case as it must"; exit 1; }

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
# Each step runs with make -k, so that a failing part of a step leaves the
# others to run (the partition's scan flush in make sim, where the top's
# netlist is missing), and any failure fails the target at the end.
#
# The layout steps and the top's sign-off form a chain: after one of them
# fails, the later ones are not started, since their prerequisites would run
# the failed stage again (a round of the top's ECO takes over an hour); each
# is reported as not run. The partition's sign-off, the views, the checks and
# the simulations start only once the partition's layout steps have passed
# and its ECO database stands, whose rule they would otherwise run again
# (the partition's sign-off in run signoff_1); where the top's layout is
# missing, they fail on its files.
signoff-chan: chan-eco
	$(SIGNOFF) run signoff/msch_chan.toml -j $(SIGNOFF_CORES) --out build/signoff/msch_chan

signoff-top: top-eco
	$(SIGNOFF) run signoff/yuma_msch.toml -j $(SIGNOFF_TOP_CORES) --out build/signoff/yuma_msch

SIGNOFF_LOGS := $(ROOT)/build/signoff_logs
SIGNOFF_STEP  = $(MAKE) -k --no-print-directory $(1) TOP_CHAN_ODB=$(CHAN_ECO_RESULTS)/6_final.odb \
	TOP_CHAN_SPEF=$(CHAN_ECO_RESULTS)/6_final.spef
SIGNOFF_AFTER_LAYOUT := views sim checks checks-bad sim-scan-bad

signoff:
	mkdir -p $(SIGNOFF_LOGS); \
	status=0; stopped=""; \
	step() { echo "signoff: make $$1 ($$(date -u +%H:%M) UTC)"; \
		$(call SIGNOFF_STEP,$$1) || { status=1; echo "signoff: FAILED make $$1"; return 1; }; }; \
	chained() { if test -n "$$stopped"; then status=1; echo "signoff: NOT RUN make $$1, since make $$stopped failed"; \
		else step $$1 || stopped=$$1; fi; }; \
	beside() { echo "signoff: make $$1 beside the next steps, log $(SIGNOFF_LOGS)/$$1.log ($$(date -u +%H:%M) UTC)"; \
		( $(call SIGNOFF_STEP,$$1) > $(SIGNOFF_LOGS)/$$1.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$1.status ) & }; \
	joined() { wait; tail -n 20 $(SIGNOFF_LOGS)/$$1.log; \
		test "$$(cat $(SIGNOFF_LOGS)/$$1.status 2>/dev/null)" = 0 || { status=1; echo "signoff: FAILED make $$1"; }; }; \
	rm -f $(SIGNOFF_LOGS)/*.status; \
	chained chan-final; chained chan-eco; \
	if test -z "$$stopped" && test -f $(CHAN_ECO_RESULTS)/6_final.gds; then partition=1; beside signoff-chan; \
	else partition=0; echo "not started: no partition ECO database" > $(SIGNOFF_LOGS)/signoff-chan.log; \
		echo 1 > $(SIGNOFF_LOGS)/signoff-chan.status; fi; \
	chained top-chan-views; chained top-final; chained top-eco; \
	joined signoff-chan; \
	chained signoff-top; \
	if test $$partition = 1; then \
		step views; beside sim; step checks; joined sim; \
		step checks-bad; step sim-scan-bad; \
	else for later in $(SIGNOFF_AFTER_LAYOUT); do \
		status=1; echo "signoff: NOT RUN make $$later, since the partition's layout did not end"; done; fi; \
	echo "signoff: end ($$(date -u +%H:%M) UTC), status $$status"; \
	exit $$status
