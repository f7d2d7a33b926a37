# ==============================================================================
# chan.mk : channel partition flow targets
# ==============================================================================

CHAN_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHAN_WORK   := $(CHAN_ROOT)/build/msch_chan
CHAN_CONFIG := $(CHAN_ROOT)/flow/msch_chan/config.mk
CHAN_CORES  ?= 8
FLOW_HOME   ?= /opt/orfs/flow
CHAN_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

CHAN_RESULTS := $(CHAN_WORK)/results/asap7/msch_chan/base
CHAN_REPORTS := $(CHAN_WORK)/reports/asap7/msch_chan/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin. The platform's list also bars the xp gates (fewer
# fins, the same height), first for their pin access. With them barred,
# synthesis gave 4,325 um2 and 59.1% at placement entry against the outline's
# 58% (run chan_clock_1); with them, 3,743 um2 and 52.0%, and 52.9% after
# placement's own repairs against 58.1% (run chan_xp_1). The hold repair takes
# the same list, so its HB delay cells are free too.
CHAN_DONT_USE ?= *x1p*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CHAN_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CHAN_CONFIG) \
	WORK_HOME=$(CHAN_WORK) \
	NUM_CORES=$(CHAN_CORES) \
	'DONT_USE_CELLS=$(CHAN_DONT_USE)'

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

.PHONY: chan-synth chan-floorplan chan-place chan-cts chan-hold chan-grt chan-route chan-final

chan-synth:
	$(CHAN_ORFS) synth

chan-floorplan:
	$(CHAN_ORFS) floorplan

chan-place:
	$(CHAN_ORFS) place

# Hold is repaired after the flow's tree step, one corner and one mode at a
# time: the fast corner first, then the slow corner for the input ports. At
# SS routed hold at input ports came out up to 25 ps below the estimate (run
# chan_route_4), hence the wider margin there.
CHAN_HOLD_MARGIN_FF ?= 10
CHAN_HOLD_MARGIN_SS ?= 30

# The tree database is a file target, so that every later stage, chan-final
# and make signoff among them, starts from the tree with its hold repair. A
# failed repair leaves no tree database behind. (chan-final used to call the
# flow's finish alone, whose own rules ran the tree step without the hold
# repair: a rebuild of commit 77634e6 lacked about 3,070 hold buffers.)
$(CHAN_RESULTS)/3_place.odb:
	$(CHAN_ORFS) place

$(CHAN_RESULTS)/4_cts.odb: $(CHAN_RESULTS)/3_place.odb
	$(CHAN_ORFS) cts
	$(MAKE) --no-print-directory chan-hold || { rm -f $@; exit 1; }

chan-cts: $(CHAN_RESULTS)/4_cts.odb

chan-hold:
	for pair in FF:$(CHAN_HOLD_MARGIN_FF) SS:$(CHAN_HOLD_MARGIN_SS); do \
		corner=$${pair%%:*}; \
		margin=$${pair##*:}; \
		for mode in func shift; do \
			cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_RESULTS)/4_cts.odb CHAN_CORNER=$$corner \
				CHAN_HOLD_MARGIN=$$margin CHAN_DONT_USE='$(CHAN_DONT_USE)' \
				CHAN_SDC=$(CHAN_ROOT)/constraints/msch_chan_$$mode.sdc \
				openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_hold_repair.tcl \
				> $(CHAN_WORK)/hold_repair_$${mode}_$$corner.log || exit 1; \
		done; \
	done

# Global route alone, to judge overflow before detailed routing.
chan-grt:
	$(CHAN_ORFS) grt

chan-route:
	$(CHAN_ORFS) route

$(CHAN_RESULTS)/6_final.odb: $(CHAN_RESULTS)/4_cts.odb
	$(CHAN_ORFS) finish

chan-final: $(CHAN_RESULTS)/6_final.odb

# ------------------------------------------------------------------------------
# Checks and records
# ------------------------------------------------------------------------------

.PHONY: chan-ci chan-check-floorplan chan-check-floorplan-bad chan-report chan-image chan-abstract

chan-ci: chan-place chan-check-floorplan

chan-check-floorplan: chan-place
	$(CHAN_PYTHON) $(CHAN_ROOT)/scripts/check_floorplan.py \
		--odb $(CHAN_RESULTS)/3_place.odb \
		--targets $(CHAN_ROOT)/flow/msch_chan/floorplan_targets.toml

# Targets that a correct partition breaks (a bus on the wrong edge, nine
# chains, 40% utilization) must fail, and on each of those lines.
chan-check-floorplan-bad: chan-place
	$(CHAN_PYTHON) $(CHAN_ROOT)/scripts/check_floorplan.py \
		--odb $(CHAN_RESULTS)/3_place.odb \
		--targets $(CHAN_ROOT)/tests/cases/floorplan_targets_bad.toml \
		> $(CHAN_WORK)/check_floorplan_bad.log; \
	status=$$?; $(call bad_case_output,chan-check-floorplan-bad,$(CHAN_WORK)/check_floorplan_bad.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL .*on the north edge' $(CHAN_WORK)/check_floorplan_bad.log && \
	grep -q '^FAIL .*9 wanted' $(CHAN_WORK)/check_floorplan_bad.log && \
	grep -q '^FAIL  utilization' $(CHAN_WORK)/check_floorplan_bad.log \
	$(call bad_case_verdict,chan-check-floorplan-bad)

chan-report: chan-place
	cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_RESULTS)/3_place.odb CHAN_CORNER=slow \
		CHAN_REPORT=$(CHAN_WORK)/place_timing_slow.txt \
		openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_chan_report.tcl > $(CHAN_WORK)/place_timing_slow.log
	cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_RESULTS)/3_place.odb CHAN_CORNER=fast \
		CHAN_REPORT=$(CHAN_WORK)/place_timing_fast.txt \
		openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_chan_report.tcl > $(CHAN_WORK)/place_timing_fast.log
	head -8 $(CHAN_WORK)/place_timing_slow.txt $(CHAN_WORK)/place_timing_fast.txt

chan-image: chan-place
	cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_RESULTS)/3_place.odb CHAN_IMAGE=$(CHAN_WORK)/msch_chan_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/msch_chan_image.tcl

# One session a corner for the timing views.
chan-abstract: chan-place
	for corner in slow fast; do \
		cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_RESULTS)/3_place.odb CHAN_CORNER=$$corner \
			CHAN_ABSTRACT=$(CHAN_WORK)/abstract \
			openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_chan_abstract.tcl \
			> $(CHAN_WORK)/abstract_$$corner.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Routed records and views
# ------------------------------------------------------------------------------

.PHONY: chan-clocks chan-clocks-cts chan-clocks-grt chan-clocks-bad chan-report-routed chan-image-routed chan-abstract-routed

CHAN_FINAL_ODB  := $(CHAN_RESULTS)/6_final.odb
CHAN_FINAL_SPEF := $(CHAN_RESULTS)/6_final.spef

# The signed-off partition is the routed one after its ECO.
CHAN_ECO_RESULTS := $(CHAN_WORK)/results/asap7/msch_chan/eco
CHAN_SIGNED_ODB  := $(CHAN_ECO_RESULTS)/6_final.odb
CHAN_SIGNED_SPEF := $(CHAN_ECO_RESULTS)/6_final.spef

# Register window from the clock pin, skew and crossing skew, one corner a
# session. A window over the specification's limits fails the target.
CHAN_CLOCKS = openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_chan_clocks.tcl

chan-clocks-cts:
	cd $(CHAN_ROOT) && for corner in slow fast; do \
		CHAN_ODB=$(CHAN_RESULTS)/4_cts.odb CHAN_CORNER=$$corner CHAN_REPORT=$(CHAN_WORK)/cts_clocks_$$corner.txt \
			$(CHAN_CLOCKS) > $(CHAN_WORK)/cts_clocks_$$corner.log || exit 1; \
	done

chan-clocks-grt:
	cd $(CHAN_ROOT) && for corner in slow fast; do \
		CHAN_ODB=$(CHAN_RESULTS)/5_1_grt.odb CHAN_GRT=1 CHAN_CORNER=$$corner CHAN_REPORT=$(CHAN_WORK)/grt_clocks_$$corner.txt \
			$(CHAN_CLOCKS) > $(CHAN_WORK)/grt_clocks_$$corner.log || exit 1; \
	done

chan-clocks: chan-clocks-cts
	cd $(CHAN_ROOT) && for corner in slow fast; do \
		CHAN_ODB=$(CHAN_SIGNED_ODB) CHAN_SPEF=$(CHAN_SIGNED_SPEF) CHAN_CORNER=$$corner \
			CHAN_REPORT=$(CHAN_WORK)/final_clocks_$$corner.txt \
			$(CHAN_CLOCKS) > $(CHAN_WORK)/final_clocks_$$corner.log || exit 1; \
	done

# A window of 150 ps with a 10 ps spread, which the built tree misses, must
# fail on both lines.
chan-clocks-bad:
	cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_RESULTS)/4_cts.odb CHAN_CORNER=slow CHAN_REPORT=$(CHAN_WORK)/cts_clocks_bad.txt \
		CHAN_WINDOW_PS=150 CHAN_SPREAD_PS=10 $(CHAN_CLOCKS) > $(CHAN_WORK)/cts_clocks_bad.log; \
	status=$$?; echo "chan-clocks-bad: FAIL lines of the check on its bad case, which must fail:"; \
	grep '^FAIL' $(CHAN_WORK)/cts_clocks_bad.txt | sed 's/^/    /'; \
	test $$status -ne 0 && \
	grep -q '^FAIL  window: latest register .* over 150.0 ps' $(CHAN_WORK)/cts_clocks_bad.txt && \
	grep -q '^FAIL  window: spread .* over 10.0 ps' $(CHAN_WORK)/cts_clocks_bad.txt \
	$(call bad_case_verdict,chan-clocks-bad)

chan-report-routed:
	for corner in slow fast; do \
		cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_SIGNED_ODB) CHAN_SPEF=$(CHAN_SIGNED_SPEF) CHAN_CORNER=$$corner \
			CHAN_REPORT=$(CHAN_WORK)/final_timing_$$corner.txt \
			openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_chan_report.tcl \
			> $(CHAN_WORK)/final_timing_$$corner.log || exit 1; \
	done

chan-image-routed:
	cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_SIGNED_ODB) CHAN_ROUTED=1 CHAN_IMAGE=$(CHAN_WORK)/msch_chan_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/msch_chan_image.tcl

# The placed views in abstract/ stay as they are; the routed ones go apart.
chan-abstract-routed:
	for corner in slow fast; do \
		cd $(CHAN_ROOT) && CHAN_ODB=$(CHAN_SIGNED_ODB) CHAN_SPEF=$(CHAN_SIGNED_SPEF) CHAN_CORNER=$$corner \
			CHAN_ABSTRACT=$(CHAN_WORK)/abstract_routed \
			openroad -exit -no_init -threads $(CHAN_CORES) flow/scripts/msch_chan_abstract.tcl \
			> $(CHAN_WORK)/abstract_routed_$$corner.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# ECO on the routed partition
# ------------------------------------------------------------------------------

.PHONY: chan-eco

# The last setup, hold, slew and port-buffer fixes on the routed database, as
# a flow variant of its own, whose final report and GDS the flow then writes.
# A fast session that stops on pins without access (DRT-1231) is run again
# with those pins' nets routed afresh, up to six times: in run signoff_1 the
# partition's ECO stopped twice on scan-flop pins (SI, SE) and routed on its
# third attempt. An attempt that stops only on pins already listed ends the
# ECO, since the next would start from the same database and list. Routing
# again beforehand the nets of every scan flop within 2 um and two rows of a
# changed cell was tried and left out: a trial round of the top's ECO still
# stopped, on a flop with no changed cell within 4 um and five rows
# (runs/signoff_1.rst). The routed database must then join every pin of
# every signal net through its wires.
CHAN_ECO_PINS := $(CHAN_ECO_RESULTS)/6_0_eco_pins.txt
CHAN_ECO_LOG  := $(CHAN_WORK)/logs/asap7/msch_chan/eco/6_0_eco_fast.log

# One session of msch_eco.tcl in a flow variant. Arguments: variant, log name.
chan_eco_session = CHAN_ROOT=$(CHAN_ROOT) $(CHAN_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CHAN_ROOT)/flow/scripts/msch_eco.tcl \
	RUN_LOG_NAME_STEM=$(2) run

# The routed result of the ECO and its extraction, kept for the swap stage.
CHAN_ECO_ROUTED      := $(CHAN_ECO_RESULTS)/6_eco_routed.odb
CHAN_ECO_ROUTED_SPEF := $(CHAN_ECO_RESULTS)/6_eco_routed.spef

chan-eco: $(CHAN_ECO_RESULTS)/6_final.gds

$(CHAN_ECO_ROUTED): $(CHAN_FINAL_ODB)
	mkdir -p $(CHAN_ECO_RESULTS)
	rm -f $(CHAN_ECO_PINS) $(CHAN_ECO_RESULTS)/6_1_fill.odb
	touch $(CHAN_ECO_PINS)
	CHAN_ECO_PHASE=slow CHAN_ECO_START=$(CHAN_FINAL_ODB) CHAN_ECO_SPEF=$(CHAN_FINAL_SPEF) \
		$(call chan_eco_session,eco,6_0_eco_slow)
	for attempt in 1 2 3 4 5 6; do \
		CHAN_ECO_PHASE=fast CHAN_ECO_START=$(CHAN_FINAL_ODB) CHAN_ECO_SPEF=$(CHAN_FINAL_SPEF) \
			CHAN_ECO_PINS=$(CHAN_ECO_PINS) $(call chan_eco_session,eco,6_0_eco_fast) && break; \
		grep -q 'DRT-1231' $(CHAN_ECO_LOG) || exit 1; \
		test $$attempt -lt 6 || exit 1; \
		stops=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(CHAN_ECO_LOG) | \
			grep -vxF -f $(CHAN_ECO_PINS)); \
		test -n "$$stops" || { echo "chan-eco: attempt $$attempt stopped again on a pin whose net this attempt had routed afresh"; \
			grep 'DRT-1231' $(CHAN_ECO_LOG); exit 1; }; \
		echo "$$stops" >> $(CHAN_ECO_PINS); \
		echo "chan-eco: attempt $$attempt stopped on $$(wc -l < $(CHAN_ECO_PINS)) pins without access"; \
	done
	test -f $(CHAN_ECO_RESULTS)/6_1_fill.odb
	openroad -python -exit -no_init $(CHAN_ROOT)/flow/scripts/msch_route_check.py $(CHAN_ECO_RESULTS)/6_1_fill.odb \
		> $(CHAN_WORK)/eco_route_check.log; \
	status=$$?; tail -21 $(CHAN_WORK)/eco_route_check.log; test $$status -eq 0
	cp $(CHAN_RESULTS)/6_1_fill.sdc $(CHAN_ECO_RESULTS)/6_1_fill.sdc
	$(CHAN_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(CHAN_ECO_RESULTS)/6_final.spef $(CHAN_ECO_ROUTED_SPEF)
	cp $(CHAN_ECO_RESULTS)/6_final.odb $@

# Threshold swaps on the paths that the routed result still leaves under
# CHAN_ECO_SWAP_MARGIN at SS on its own extraction, with hold read again at
# FF; a swap keeps the cell's outline and pins, so the wires stand. The slow
# session's repair works partly on the placement estimate, and its 5 ps
# were not enough in run signoff_3: sign-off read -1.9 ps at SS on one path
# (dn_kind[1] to mask[579]) of the routed ECO. The flow's final report and
# GDS steps then run again on the swapped database.
CHAN_ECO_SWAP_MARGIN ?= 10

$(CHAN_ECO_RESULTS)/6_final.gds: $(CHAN_ECO_ROUTED)
	for phase in swap swap_check; do \
		CHAN_ECO_PHASE=$$phase CHAN_ECO_START=$(CHAN_ECO_ROUTED) CHAN_ECO_SPEF=$(CHAN_ECO_ROUTED_SPEF) \
			CHAN_ECO_SWAP_MARGIN=$(CHAN_ECO_SWAP_MARGIN) $(call chan_eco_session,eco,6_0_eco_$$phase) || exit 1; \
	done
	grep -h 'FLW-077[45]' $(CHAN_WORK)/logs/asap7/msch_chan/eco/6_0_eco_swap.log $(CHAN_WORK)/logs/asap7/msch_chan/eco/6_0_eco_swap_check.log
	$(CHAN_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The ECO's slow-session database, before its hold repair, read with the
# routed base's extraction as the fast session reads it (hold -44.55 ps at FF
# in run signoff_3), must stop the swap stage's hold check. The routed base
# itself reads +4.50 ps there.
.PHONY: chan-eco-swap-check-bad

CHAN_SWAP_BAD_RESULTS := $(CHAN_WORK)/results/asap7/msch_chan/eco_swap_bad
CHAN_SWAP_BAD_LOG     := $(CHAN_WORK)/logs/asap7/msch_chan/eco_swap_bad/6_0_eco_swap_check.log

chan-eco-swap-check-bad: $(CHAN_ECO_ROUTED)
	mkdir -p $(CHAN_SWAP_BAD_RESULTS)
	rm -f $(CHAN_SWAP_BAD_RESULTS)/6_1_fill.odb
	cp $(CHAN_ECO_RESULTS)/6_0_eco_slow.odb $(CHAN_SWAP_BAD_RESULTS)/6_0_eco_swap.odb
	CHAN_ECO_PHASE=swap_check CHAN_ECO_START=$(CHAN_FINAL_ODB) CHAN_ECO_SPEF=$(CHAN_FINAL_SPEF) \
		$(call chan_eco_session,eco_swap_bad,6_0_eco_swap_check) > /dev/null 2>&1; \
	status=$$?; grep -h 'FLW-077[56]' $(CHAN_SWAP_BAD_LOG); \
	test $$status -ne 0 && grep -q 'FLW-0776' $(CHAN_SWAP_BAD_LOG) && test ! -f $(CHAN_SWAP_BAD_RESULTS)/6_1_fill.odb \
	$(call bad_case_verdict,chan-eco-swap-check-bad)

# The routed base with the wire into scan_out[0]'s port buffer taken away, as
# the rebuild's ECO left it, must fail the route check.
.PHONY: chan-route-check-bad

CHAN_ROUTE_BAD_ODB := $(CHAN_WORK)/route_check_open.odb

chan-route-check-bad: $(CHAN_FINAL_ODB)
	CHAN_ODB=$(CHAN_FINAL_ODB) CHAN_BAD_ODB=$(CHAN_ROUTE_BAD_ODB) \
		openroad -exit -no_init $(CHAN_ROOT)/tests/cases/route_check_open.tcl > $(CHAN_WORK)/route_check_open.log
	openroad -python -exit -no_init $(CHAN_ROOT)/flow/scripts/msch_route_check.py $(CHAN_ROUTE_BAD_ODB) \
		> $(CHAN_WORK)/route_check_bad.log 2>&1; \
	status=$$?; tail -2 $(CHAN_WORK)/route_check_bad.log; \
	test $$status -eq 1 && grep -q '^route check: 1 of' $(CHAN_WORK)/route_check_bad.log \
	$(call bad_case_verdict,chan-route-check-bad)
