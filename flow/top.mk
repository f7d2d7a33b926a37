# ==============================================================================
# top.mk : yuma_msch flow from synthesis to GDS
# ==============================================================================

TOP_HOME      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
TOP_BUILD     ?= $(TOP_HOME)/build/yuma_msch
TOP_CORES     ?= 4
PYTHON_EXE    ?= python3
TOP_ROUTE_CORES ?= 10
CHAN_ABSTRACT ?= $(TOP_HOME)/build/msch_chan/views
CHAN_GDS      ?= $(TOP_HOME)/build/msch_chan/results/asap7/msch_chan/eco/6_final.gds
TOP_CHAN_ODB  ?= $(TOP_HOME)/build/msch_chan/results/asap7/msch_chan/base/3_place.odb
TOP_CHAN_SPEF ?=

# Yosys maps flops to DFFHQx4, which has no scan twin, and the platform resets
# this list, so it is given on the command line. SLVT cells serve the clock
# trunk alone, which places them by hand.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_HOME)/flow/yuma_msch/config.mk \
  WORK_HOME=$(TOP_BUILD)/work \
  TOP_HOME=$(TOP_HOME) \
  CHAN_ABSTRACT=$(CHAN_ABSTRACT) \
  CHAN_GDS=$(CHAN_GDS) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(TOP_VERILOG_FILES),TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)")

TOP_RESULTS = $(TOP_BUILD)/work/results/asap7/yuma_msch/base

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: top-chan-views top-synth top-floorplan top-place top-report top-congestion top-picture top-clean

# Partition views, one session a corner, the three side by side. The LEF is
# written in the slow session. TOP_CHAN_ODB may be the placed or the routed
# partition, the latter with its extracted TOP_CHAN_SPEF. The views are
# written apart and a file replaces its copy only where its content differs,
# so that the top's stages see a new date only on a new view.
TOP_VIEW_STAMP = $(CHAN_ABSTRACT)/views.stamp

$(TOP_VIEW_STAMP): $(TOP_CHAN_ODB) $(TOP_CHAN_SPEF) $(TOP_HOME)/flow/scripts/top_chan_views.tcl \
    $(TOP_HOME)/constraints/msch_chan_func.sdc $(TOP_HOME)/constraints/msch_chan_flow.sdc
	rm -rf $(CHAN_ABSTRACT)/new
	mkdir -p $(CHAN_ABSTRACT)/new
	pids=; for corner in fast typical slow; do \
	  (cd $(TOP_HOME) && CHAN_ODB=$(TOP_CHAN_ODB) CHAN_SPEF=$(TOP_CHAN_SPEF) CHAN_CORNER=$$corner \
	    CHAN_VIEWS=$(CHAN_ABSTRACT)/new \
	    openroad -no_splash -exit -no_init -threads $(TOP_CORES) flow/scripts/top_chan_views.tcl \
	    > $(CHAN_ABSTRACT)/views_$$corner.log) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { echo "top-chan-views: a corner's session failed, logs $(CHAN_ABSTRACT)/views_*.log"; exit 1; }
	grep -h 'OCV added' $(CHAN_ABSTRACT)/views_*.log
	for file in $(CHAN_ABSTRACT)/new/*; do \
	  cmp -s $$file $(CHAN_ABSTRACT)/$$(basename $$file) && continue; \
	  echo "top-chan-views: $$(basename $$file) changed"; \
	  cp $$file $(CHAN_ABSTRACT)/ || exit 1; \
	done
	rm -rf $(CHAN_ABSTRACT)/new
	touch $@

top-chan-views: $(TOP_VIEW_STAMP)

top-synth: top-chan-views
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc

top-report: top-place
	cd $(TOP_HOME) && TOP_BUILD=$(TOP_BUILD) CHAN_ABSTRACT=$(CHAN_ABSTRACT) \
	  openroad -no_splash -exit -threads $(TOP_CORES) flow/scripts/top_report.tcl \
	  | tee $(TOP_BUILD)/placed_report.log

# Global route of the placed top, stopped after 25 minutes.
top-congestion: top-place
	cd $(TOP_HOME) && TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen \
	  timeout 1500 openroad -no_splash -exit -threads $(TOP_CORES) flow/scripts/top_congestion.tcl \
	  > $(TOP_BUILD)/placed_congestion.log
	sed -n '/GRT-0096/,/^Total/p' $(TOP_BUILD)/placed_congestion.log
	$(PYTHON_EXE) $(TOP_HOME)/flow/scripts/top_congestion_picture.py \
	  $(TOP_BUILD)/placed_route.guide 1000 $(TOP_BUILD)/placed_congestion.png

top-picture: top-place
	cd $(TOP_HOME) && TOP_BUILD=$(TOP_BUILD) openroad -no_splash -exit flow/scripts/top_picture.tcl
	$(PYTHON_EXE) $(TOP_HOME)/flow/scripts/top_picture.py $(TOP_BUILD)/placed_outlines.txt $(TOP_BUILD)/placed.png

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

.PHONY: top-cts top-grt top-route top-final top-clocks top-timing top-image-routed top-image-congestion

# Each stage starts from the previous stage's database as it stands, and a
# missing one is built first.
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -C $(TOP_HOME) top-place

# Repair with one corner loaded (top_repair.tcl). The design margin is in
# percent of the slew and capacitance limits, the others in ps.
TOP_HOLD_MARGIN_CTS   ?= 5
TOP_DESIGN_MARGIN_GRT ?= 10
TOP_HOLD_MARGIN_GRT   ?= 5
TOP_SETUP_MARGIN_GRT  ?= 0

# The routing layers are the flow's, read from its configuration.
top_config = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_HOME)/flow/yuma_msch/config.mk)

TOP_REPAIR = CHAN_ABSTRACT=$(CHAN_ABSTRACT) MIN_ROUTING_LAYER=$(call top_config,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call top_config,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call top_config,MIN_CLK_ROUTING_LAYER) \
  openroad -no_splash -exit -no_init -threads $(TOP_CORES) flow/scripts/top_repair.tcl

# Hold repair of the target in place, once for each mode. Arguments: margin,
# log name prefix.
define top_hold_repair
	for mode in func shift; do \
	  cd $(TOP_HOME) && TOP_ODB=$@ TOP_SDC=constraints/yuma_msch_$$mode.sdc TOP_REPAIR=hold \
	    TOP_REPAIR_MARGIN=$(1) $(TOP_REPAIR) > $(TOP_BUILD)/$(2)hold_repair_$$mode.log || { rm -f $@; exit 1; }; \
	done
endef

# One repair session on the target in place. Arguments: repair, SDC mode,
# corner, margin, log name.
define top_repair_session
	cd $(TOP_HOME) && TOP_ODB=$@ TOP_SDC=constraints/yuma_msch_$(2).sdc TOP_REPAIR=$(1) TOP_REPAIR_CORNER=$(3) \
	  TOP_REPAIR_MARGIN=$(4) $(TOP_REPAIR) > $(TOP_BUILD)/$(5).log || { rm -f $@; exit 1; }
	grep -h 'FLW-0781\|worst slack' $(TOP_BUILD)/$(5).log
endef

# Tree and setup repair in the flow, then hold repair with the fast corner
# alone, once for each mode.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts
	$(call top_hold_repair,$(TOP_HOLD_MARGIN_CTS),)

top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route, with the flow's antenna repair, and the register tree
# trimmed on its routes in a session of its own (top_clock_trim.tcl). The
# routed database before the trim and the one before repair are kept, so
# that the trim and the repairs below can run again on their own.
TOP_GRT_UNREPAIRED = $(TOP_BUILD)/grt_unrepaired.odb
TOP_GRT_UNTRIMMED  = $(TOP_BUILD)/grt_untrimmed.odb

TOP_TRIM = CHAN_ABSTRACT=$(CHAN_ABSTRACT) MIN_ROUTING_LAYER=$(call top_config,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call top_config,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call top_config,MIN_CLK_ROUTING_LAYER) \
  openroad -no_splash -exit -no_init -threads $(TOP_CORES) flow/scripts/top_clock_trim.tcl

$(TOP_GRT_UNTRIMMED): $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt
	sed -n '/GRT-0096/,/^Total/p' $(TOP_BUILD)/work/logs/asap7/yuma_msch/base/5_1_grt.log
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_GRT_UNREPAIRED): $(TOP_GRT_UNTRIMMED)
	cp $< $@
	cd $(TOP_HOME) && TOP_ODB=$@ $(TOP_TRIM) > $(TOP_BUILD)/grt_clock_trim.log || { rm -f $@; exit 1; }
	grep -h 'FLW-081' $(TOP_BUILD)/grt_clock_trim.log

# On the routes' parasitics, slew and capacitance repair and setup repair
# at the slow corner and hold repair at the fast corner, each in a session of
# its own, with the new nets routed incrementally. Slew and capacitance are
# repaired with the flow's SDC, where scan_en and test_mode are free: held
# constant, as in either mode, their nets kept 229 pins over the slew limit
# that repair_design did not touch (run top_grt_3). Shift-mode hold is
# repaired at the slow corner as well: there clk_reg comes through the
# divider bypass about 400 ps after the clk_core registers, more than the
# fast corner's buffers cover.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_GRT_UNREPAIRED)
	cp $< $@
	$(call top_repair_session,design,flow,slow,$(TOP_DESIGN_MARGIN_GRT),grt_design_repair)
	$(call top_repair_session,setup,func,slow,$(TOP_SETUP_MARGIN_GRT),grt_setup_repair)
	$(call top_hold_repair,$(TOP_HOLD_MARGIN_GRT),grt_)
	$(call top_repair_session,hold,shift,slow,$(TOP_HOLD_MARGIN_GRT),grt_hold_repair_shift_slow)

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route on more threads than the other stages.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# Fill, extraction and the final database, then the GDS with the partition's.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

top-final: $(TOP_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

.PHONY: top-eco

# The last slew, setup and hold fixes on the routed database (top_eco.tcl),
# in rounds, each a flow variant of its own, whose final report and GDS the
# flow then writes. The repair sessions run one after another, each on the
# last one's database, and the route session routes again only the nets of
# the cells that they added, changed, moved or joined to other nets, among
# the standing wires of all others (TOP_ECO_WIRES=touched; "all" routes the
# whole top again, which did not converge in run top_eco_1). The last round's
# database is the top's final one: sign-off, views, checks and simulations
# read it through the variant eco (below).
TOP_ECO_RESULTS      = $(TOP_BUILD)/work/results/asap7/yuma_msch/eco
TOP_ECO_PHASES       = slow_func slow_shift fast_func fast_shift
# Setup margin of the ECO's repair, taken on the extraction with the placement
# estimate for the nets that it makes: the routes of those nets came out
# slower than their estimate in each round on run top_route_7 (runs/top_eco_3.rst).
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_HOLD_MARGIN  ?= 5
# More hold margin at the fast corner on paths from the partitions' outputs
# and from scan_en (shift mode, scan_en free), where the flat check read
# 9.3 and 19.4 ps less slack than the views (top_eco.tcl).
TOP_ECO_CHAN_HOLD_EXTRA    ?= 15
TOP_ECO_SCAN_EN_HOLD_EXTRA ?= 20
# The route sessions of the rounds run with nothing beside them in make
# signoff, whose partition sign-off ends during the top's flow.
TOP_ECO_ROUTE_CORES  ?= 12
TOP_ECO_WIRES        ?= touched
# Register clock pins over sign-off's clock slew limit (60 ps at TT) at SS
# get repeaters every TOP_ECO_CLOCK_SPAN um from their driver.
TOP_ECO_CLOCK_SLEW   ?= 60
TOP_ECO_CLOCK_SPAN   ?= 40
TOP_ECO_CLOCK_CELL   ?= BUFx12f_ASAP7_75t_SL
# A repeated register more than this many ps after its clock's mean arrival
# at SS hangs one tree level earlier (port skew limit 55.6 ps).
TOP_ECO_CLOCK_LATE   ?= 30
# Loads at least TOP_ECO_WIRE_REACH um from their driver and over 90% of the
# 320 ps slew limit at SS (partition inputs: 90% of the views' 150 ps) get
# repeaters every TOP_ECO_WIRE_SPAN um.
TOP_ECO_WIRE_SLEW    ?= 288
TOP_ECO_MACRO_SLEW   ?= 135
TOP_ECO_WIRE_REACH   ?= 20
TOP_ECO_WIRE_SPAN    ?= 60
TOP_ECO_WIRE_CELL    ?= BUFx6f_ASAP7_75t_R
# A load over its limit whose line from the driver crosses a partition or an
# SRAM, where no repeater can stand, is driven across by this cell.
TOP_ECO_CROSS_CELL   ?= BUFx16f_ASAP7_75t_R
# Nets whose pins span at least TOP_ECO_LAYER_REACH um, unrouted or with at
# least TOP_ECO_LAYER_LOW um of wire below TOP_ECO_LAYER_MIN, on a path with
# less than TOP_ECO_LAYER_SLACK ps of setup slack or with a load over
# TOP_ECO_LAYER_SLEW ps of slew at SS after the setup repair, are routed
# again from TOP_ECO_LAYER_MIN up (top_eco.tcl).
TOP_ECO_LAYER_SLACK  ?= 60
TOP_ECO_LAYER_SLEW   ?= 250
TOP_ECO_LAYER_REACH  ?= 40
TOP_ECO_LAYER_LOW    ?= 20
TOP_ECO_LAYER_MIN    ?= M4
# Rounds of the ECO, each on the last one's routed database and extraction.
# The repair sessions work from the extraction of the database they start
# from, and estimate only the nets that they make or change; a second round
# repairs again on the first round's own extraction. Round N is the flow
# variant eco_N, and eco is a link to the last round's folders, so that a
# run with more rounds starts from the rounds that stand. Run top_route_7 took
# four rounds (runs/top_eco_3.rst). Run top_route_8 took eight at five
# commits (runs top_eco_4 and top_eco_6): timing held from the fourth, and
# rounds 5 to 8 mended partition-input slew, hold through the partitions'
# outputs and the trunk's spacing, which the first round now does; two rounds
# are kept for what the first rounds' routes leave.
TOP_ECO_ROUNDS       ?= 6

# $(1): flow variant of the round, $(2): flow variant it starts from.
define top_eco_round
$(TOP_BUILD)/work/results/asap7/yuma_msch/$(1)/6_final.gds: $(TOP_BUILD)/work/results/asap7/yuma_msch/$(2)/6_final.gds
	$$(call top_eco_recipe,$(1),$(2))
endef

# Pins on which the route session stopped without an access point (DRT-1231);
# the session then runs again with their nets routed afresh, up to six times
# (flow/chan.mk gives the reason). An attempt that stops again on a pin
# already listed ends the round: the next attempt would start from the same
# database and list and stop on the same pin.
# The route session also routes again the nets that the starting database's
# last detailed-route report names (5_route_drc.rpt after the flow's route,
# 6_eco_drc.rpt after an ECO round).
top_eco_results = $(TOP_BUILD)/work/results/asap7/yuma_msch/$(1)
top_eco_logs    = $(TOP_BUILD)/work/logs/asap7/yuma_msch/$(1)
top_eco_drc     = $(TOP_BUILD)/work/reports/asap7/yuma_msch/$(1)/$(if $(filter base,$(1)),5_route_drc.rpt,6_eco_drc.rpt)
top_eco_run     = TOP_HOME=$(TOP_HOME) CHAN_ABSTRACT=$(CHAN_ABSTRACT) \
  TOP_ECO_START=$(call top_eco_results,$(2))/6_final.odb \
  TOP_ECO_SPEF=$(call top_eco_results,$(2))/6_final.spef \
  TOP_ECO_WIRES=$(TOP_ECO_WIRES) TOP_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) TOP_ECO_CLOCK_SPAN=$(TOP_ECO_CLOCK_SPAN) TOP_ECO_CLOCK_CELL=$(TOP_ECO_CLOCK_CELL) TOP_ECO_CLOCK_LATE=$(TOP_ECO_CLOCK_LATE) \
  TOP_ECO_WIRE_SLEW=$(TOP_ECO_WIRE_SLEW) TOP_ECO_MACRO_SLEW=$(TOP_ECO_MACRO_SLEW) TOP_ECO_WIRE_REACH=$(TOP_ECO_WIRE_REACH) TOP_ECO_WIRE_SPAN=$(TOP_ECO_WIRE_SPAN) TOP_ECO_WIRE_CELL=$(TOP_ECO_WIRE_CELL) TOP_ECO_CROSS_CELL=$(TOP_ECO_CROSS_CELL) \
  TOP_ECO_LAYER_SLACK=$(TOP_ECO_LAYER_SLACK) TOP_ECO_LAYER_SLEW=$(TOP_ECO_LAYER_SLEW) TOP_ECO_LAYER_REACH=$(TOP_ECO_LAYER_REACH) \
  TOP_ECO_LAYER_LOW=$(TOP_ECO_LAYER_LOW) TOP_ECO_LAYER_MIN=$(TOP_ECO_LAYER_MIN) \
  TOP_ECO_LAYER_NETS=$(call top_eco_results,$(1))/6_0_eco_slow_func_layer_nets.txt \
  TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  TOP_ECO_CHAN_HOLD_EXTRA=$(TOP_ECO_CHAN_HOLD_EXTRA) TOP_ECO_SCAN_EN_HOLD_EXTRA=$(TOP_ECO_SCAN_EN_HOLD_EXTRA) \
  TOP_ECO_DRC=$(TOP_BUILD)/work/reports/asap7/yuma_msch/$(1)/6_eco_drc.rpt \
  TOP_ROUTE_DRC=$(call top_eco_drc,$(2))

# A session's output goes to its log alone. On a failed session the recipe
# names the log and prints its error lines and its last lines, so that the
# cause stands in the output of make (make signoff among others).
top_eco_failed = { log=$(call top_eco_logs,$(1))/$(2).log; echo "top-eco: $(1): session $(2) failed, log $$log"; \
  grep -h '^\[ERROR\|^Error' $$log; echo "top-eco: last lines of $$log:"; tail -n 15 $$log; exit 1; }

define top_eco_recipe
mkdir -p $(call top_eco_results,$(1))
rm -f $(call top_eco_results,$(1))/6_1_fill.odb $(call top_eco_results,$(1))/6_0_eco_pins.txt \
  $(call top_eco_results,$(1))/6_0_eco_slow_func_layer_nets.txt
touch $(call top_eco_results,$(1))/6_0_eco_pins.txt
in=$(call top_eco_results,$(2))/6_final.odb; \
for phase in $(TOP_ECO_PHASES); do \
  out=$(call top_eco_results,$(1))/6_0_eco_$$phase.odb; \
  $(call top_eco_run,$(1),$(2)) TOP_ECO_PHASE=$$phase TOP_ECO_IN=$$in TOP_ECO_OUT=$$out \
    $(TOP_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(TOP_HOME)/flow/scripts/top_eco.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_$$phase run > /dev/null || $(call top_eco_failed,$(1),6_0_eco_$$phase); \
  grep -h 'worst slack\|RSZ-00[34]\|Inserted\|Resized\|FLW-0864' $(call top_eco_logs,$(1))/6_0_eco_$$phase.log; \
  in=$$out; \
done; \
for attempt in 1 2 3 4 5 6; do \
  $(call top_eco_run,$(1),$(2)) TOP_ECO_PHASE=route TOP_ECO_IN=$$in TOP_ECO_OUT=$(call top_eco_results,$(1))/6_1_fill.odb \
    TOP_ECO_PINS=$(call top_eco_results,$(1))/6_0_eco_pins.txt \
    $(TOP_ORFS) NUM_CORES=$(TOP_ECO_ROUTE_CORES) FLOW_VARIANT=$(1) RUN_SCRIPT=$(TOP_HOME)/flow/scripts/top_eco.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_route run > /dev/null && break; \
  grep -q 'DRT-1231' $(call top_eco_logs,$(1))/6_0_eco_route.log || $(call top_eco_failed,$(1),6_0_eco_route); \
  test $$attempt -lt 6 || $(call top_eco_failed,$(1),6_0_eco_route); \
  stops=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(call top_eco_logs,$(1))/6_0_eco_route.log | \
    grep -vxF -f $(call top_eco_results,$(1))/6_0_eco_pins.txt); \
  test -n "$$stops" || { echo "top-eco: route attempt $$attempt stopped again on a pin whose net this attempt had routed afresh"; \
    $(call top_eco_failed,$(1),6_0_eco_route); }; \
  echo "$$stops" >> $(call top_eco_results,$(1))/6_0_eco_pins.txt; \
  echo "top-eco: route attempt $$attempt stopped on $$(wc -l < $(call top_eco_results,$(1))/6_0_eco_pins.txt) pins without access"; \
done
grep -h 'FLW-079[03]\|FLW-08[67][0-9]\|DRT-0199' $(call top_eco_logs,$(1))/6_0_eco_route.log
cp $(TOP_RESULTS)/6_1_fill.sdc $(call top_eco_results,$(1))/6_1_fill.sdc
$(TOP_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

top_eco_variants = $(foreach round,$(shell seq 1 $(TOP_ECO_ROUNDS)),eco_$(round))
$(foreach round,$(shell seq 1 $(TOP_ECO_ROUNDS)),$(eval $(call top_eco_round,$(word $(round),$(top_eco_variants)),$(if $(filter 1,$(round)),base,$(word $(shell expr $(round) - 1),$(top_eco_variants))))))

# The variant eco links the results, logs, reports and objects of the last
# round, set again at each top-eco, so that it names the round that
# TOP_ECO_ROUNDS asks for, fewer included. An eco that is not a link (a folder
# of an earlier scheme) stops the rule.
TOP_ECO_LAST = eco_$(TOP_ECO_ROUNDS)

top-eco: $(call top_eco_results,$(TOP_ECO_LAST))/6_final.gds
	for kind in results logs reports objects; do \
	  dir=$(TOP_BUILD)/work/$$kind/asap7/yuma_msch; \
	  test -e $$dir/$(TOP_ECO_LAST) || continue; \
	  if test -e $$dir/eco && test ! -L $$dir/eco; then echo "top-eco: $$dir/eco is not a link"; exit 1; fi; \
	  ln -sfn $(TOP_ECO_LAST) $$dir/eco || exit 1; \
	done
	echo "top-eco: eco is round $(TOP_ECO_ROUNDS) ($(TOP_ECO_LAST))"

# Slack per clock in both modes, setup at SS and hold at FF, on the latest
# database with its best parasitics.
TOP_LATEST = $(lastword $(wildcard $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/6_final.odb \
  $(TOP_ECO_RESULTS)/6_final.odb))
TOP_LATEST_SPEF = $(if $(findstring 6_final,$(TOP_LATEST)),$(dir $(TOP_LATEST))6_final.spef)
TOP_STAGE = $(if $(findstring /eco/,$(TOP_LATEST)),eco_)$(basename $(notdir $(TOP_LATEST)))

top-timing:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    cd $(TOP_HOME) && TOP_ODB=$(TOP_LATEST) TOP_SPEF=$(TOP_LATEST_SPEF) TOP_MODE=$$mode TOP_CORNER=$$corner \
	      CHAN_ABSTRACT=$(CHAN_ABSTRACT) TOP_REPORT=$(TOP_BUILD)/timing_$(TOP_STAGE)_$${mode}_$$corner.txt \
	      openroad -no_splash -exit -no_init -threads $(TOP_CORES) flow/scripts/top_timing.tcl \
	      > $(TOP_BUILD)/timing_$(TOP_STAGE)_$${mode}_$$corner.log || exit 1; \
	    head -12 $(TOP_BUILD)/timing_$(TOP_STAGE)_$${mode}_$$corner.txt; \
	  done; \
	done

# Insertion and skew of the top tree, after the tree, global route, routing
# and the ECO.
top-clocks:
	for corner in slow fast; do \
	  for stage in 4_cts 5_1_grt 6_final eco_6_final; do \
	    odb=$(TOP_RESULTS)/$$stage.odb; test $$stage = eco_6_final && odb=$(TOP_ECO_RESULTS)/6_final.odb; \
	    test -f $$odb || continue; \
	    spef=; case $$stage in *6_final) spef=$$(dirname $$odb)/6_final.spef;; esac; \
	    cd $(TOP_HOME) && TOP_ODB=$$odb TOP_SPEF=$$spef TOP_CORNER=$$corner \
	      CHAN_ABSTRACT=$(CHAN_ABSTRACT) TOP_REPORT=$(TOP_BUILD)/clocks_$${stage}_$$corner.txt \
	      openroad -no_splash -exit -no_init -threads $(TOP_CORES) flow/scripts/top_clocks.tcl \
	      > $(TOP_BUILD)/clocks_$${stage}_$$corner.log || exit 1; \
	    cat $(TOP_BUILD)/clocks_$${stage}_$$corner.txt; \
	  done; \
	done

# The flow's congestion picture of the ECO's final database, scaled down for
# the run records (ImageMagick's convert).
top-image-congestion: top-eco
	convert $(TOP_BUILD)/work/reports/asap7/yuma_msch/eco/final_congestion.webp.png -resize 1000x -colors 64 -strip \
	  $(TOP_BUILD)/routed_congestion.png

top-image-routed: top-eco
	cd $(TOP_HOME) && TOP_BUILD=$(TOP_BUILD) TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_OUTLINES=routed_outlines.txt \
	  openroad -no_splash -exit flow/scripts/top_picture.tcl
	$(PYTHON_EXE) $(TOP_HOME)/flow/scripts/top_picture.py $(TOP_BUILD)/routed_outlines.txt $(TOP_BUILD)/routed.png

top-clean:
	rm -rf $(TOP_BUILD)
