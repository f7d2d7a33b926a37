# ==============================================================================
# checks.mk : own checks of the targets that sign-off does not measure
# ==============================================================================

CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_PYTHON  ?= python3
CHECK_CORES   ?= 4
CHECK_SCRIPTS := $(CHECK_ROOT)/scripts/checks
CHECK_TARGETS ?= $(CHECK_SCRIPTS)/targets.toml
CHECK_TIGHT   := $(CHECK_ROOT)/tests/cases/checks_targets_tight.toml
CHECK_CASES   := $(CHECK_ROOT)/tests/cases

# Time limits in seconds. A flat session took 5 minutes with the top's tree built
# and 12 on the placed top.
CHECK_FLAT_SECONDS ?= 5400
CHECK_AREA_SECONDS ?= 600

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

CHECK_CHAN_RESULTS ?= $(CHECK_ROOT)/build/msch_chan/results/asap7/msch_chan/base
CHECK_CHAN_FINAL   ?= $(CHECK_ROOT)/build/msch_chan/results/asap7/msch_chan/eco
CHECK_TOP_RESULTS  ?= $(CHECK_ROOT)/build/yuma_msch/work/results/asap7/yuma_msch/eco
CHECK_CHAN_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/msch_chan
CHECK_TOP_SIGNOFF  ?= $(CHECK_ROOT)/build/signoff/yuma_msch

# Netlist and SPEF of one level: sign-off's extraction where a whole run left
# both, else the flow's. Arguments: sign-off folder, flow results, corner.
check_signoff_pair = $(and $(wildcard $(1)/layout/final.v),$(wildcard $(1)/parasitics/$(2).spef))
check_netlist      = $(if $(call check_signoff_pair,$(1),SS),$(1)/layout/final.v,$(2)/6_final.v)
check_spef         = $(if $(call check_signoff_pair,$(1),SS),$(1)/parasitics/$(3).spef,$(2)/6_final.spef)

# With CHECK_ESTIMATE=1 the checks run on the latest database of each level,
# with placement parasitics, and write apart from the final figures.
check_latest = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(1)/$(stage).odb)))

ifeq ($(CHECK_ESTIMATE),1)
CHECK_OUT            ?= $(CHECK_ROOT)/build/checks/estimate
CHECK_CHAN_ODB       ?= $(call check_latest,$(CHECK_CHAN_RESULTS))
CHECK_TOP_ODB        ?= $(call check_latest,$(CHECK_TOP_RESULTS))
CHECK_CHAN_NETLIST   ?= $(CHECK_OUT)/msch_chan.v
CHECK_TOP_NETLIST    ?= $(CHECK_OUT)/yuma_msch.v
CHECK_CHAN_SPEF_slow ?= $(CHECK_OUT)/msch_chan.spef
CHECK_CHAN_SPEF_fast ?= $(CHECK_OUT)/msch_chan.spef
CHECK_TOP_SPEF_slow  ?= $(CHECK_OUT)/yuma_msch.spef
CHECK_TOP_SPEF_fast  ?= $(CHECK_OUT)/yuma_msch.spef
else
CHECK_OUT            ?= $(CHECK_ROOT)/build/checks/final
CHECK_CHAN_ODB       ?= $(CHECK_CHAN_FINAL)/6_final.odb
CHECK_TOP_ODB        ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_CHAN_NETLIST   ?= $(call check_netlist,$(CHECK_CHAN_SIGNOFF),$(CHECK_CHAN_FINAL))
CHECK_TOP_NETLIST    ?= $(call check_netlist,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_RESULTS))
CHECK_CHAN_SPEF_slow ?= $(call check_spef,$(CHECK_CHAN_SIGNOFF),$(CHECK_CHAN_FINAL),SS)
CHECK_CHAN_SPEF_fast ?= $(call check_spef,$(CHECK_CHAN_SIGNOFF),$(CHECK_CHAN_FINAL),FF)
CHECK_TOP_SPEF_slow  ?= $(call check_spef,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_RESULTS),SS)
CHECK_TOP_SPEF_fast  ?= $(call check_spef,$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_RESULTS),FF)
endif

CHECK_SDCS := $(wildcard $(CHECK_ROOT)/constraints/yuma_msch_*.sdc)

# Utilization is judged at placement entry, after the scan swap, on each
# level's base flow (the top's ECO rounds hold no floorplan).
CHECK_CHAN_ENTRY_ODB ?= $(CHECK_CHAN_RESULTS)/2_floorplan.odb
CHECK_TOP_ENTRY_ODB  ?= $(dir $(CHECK_TOP_RESULTS))base/2_floorplan.odb

# An input that no rule makes stops its check with a plain message.
CHECK_INPUTS := $(sort $(CHECK_CHAN_ODB) $(CHECK_TOP_ODB) $(CHECK_CHAN_ENTRY_ODB) $(CHECK_TOP_ENTRY_ODB) $(if $(filter 1,$(CHECK_ESTIMATE)),, \
	$(CHECK_CHAN_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_CHAN_SPEF_slow) $(CHECK_CHAN_SPEF_fast) \
	$(CHECK_TOP_SPEF_slow) $(CHECK_TOP_SPEF_fast)))

ifneq ($(CHECK_INPUTS),)
$(CHECK_INPUTS):
	@echo "FAIL  $@ does not exist"
	@exit 1
endif

# A failing run leaves no figure file, only its log.
CHECK_FLAT_FIGURES := $(foreach session,func_slow func_fast shift_slow shift_fast,$(CHECK_OUT)/flat_$(session).txt)
CHECK_AREA_FIGURES  := $(CHECK_OUT)/areas_msch_chan.txt $(CHECK_OUT)/areas_yuma_msch.txt
CHECK_ENTRY_FIGURES := $(CHECK_OUT)/areas_msch_chan_entry.txt $(CHECK_OUT)/areas_yuma_msch_entry.txt
CHECK_UTILIZATION_FIGURES = --partition-final $(CHECK_OUT)/areas_msch_chan.txt --top-final $(CHECK_OUT)/areas_yuma_msch.txt

# Runs a check that must fail: exit status 1 and the FAIL line given. Its
# output is shown indented, with a verdict line (bad_case_output and
# bad_case_verdict, Makefile), under the name of its log.
# Arguments: command, log, pattern of the expected FAIL line.
define check_expect_failure
	@$(1) > $(2) 2>&1; status=$$?; $(call bad_case_output,$(notdir $(basename $(2))),$(2)); \
	test $$status -eq 1 && grep -q '$(3)' $(2) $(call bad_case_verdict,$(notdir $(basename $(2))))
endef

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

$(CHECK_OUT)/msch_chan.v $(CHECK_OUT)/msch_chan.spef &: $(CHECK_CHAN_ODB) $(CHECK_ROOT)/flow/scripts/check_estimate.tcl
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_ROOT) && CHECK_ODB=$(CHECK_CHAN_ODB) CHECK_NETLIST=$(CHECK_OUT)/msch_chan.v \
		CHECK_SPEF=$(CHECK_OUT)/msch_chan.spef timeout $(CHECK_AREA_SECONDS) \
		openroad -exit -no_init -no_splash -threads $(CHECK_CORES) flow/scripts/check_estimate.tcl \
		> $(CHECK_OUT)/estimate_msch_chan.log 2>&1

$(CHECK_OUT)/yuma_msch.v $(CHECK_OUT)/yuma_msch.spef &: $(CHECK_TOP_ODB) $(CHECK_ROOT)/flow/scripts/check_estimate.tcl
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_ROOT) && CHECK_ODB=$(CHECK_TOP_ODB) CHECK_NETLIST=$(CHECK_OUT)/yuma_msch.v \
		CHECK_SPEF=$(CHECK_OUT)/yuma_msch.spef timeout $(CHECK_AREA_SECONDS) \
		openroad -exit -no_init -no_splash -threads $(CHECK_CORES) flow/scripts/check_estimate.tcl \
		> $(CHECK_OUT)/estimate_yuma_msch.log 2>&1

# One sta session for each mode and corner, named MODE_CORNER.
check_word = $(word $(1),$(subst _, ,$(2)))

$(CHECK_OUT)/flat_%.txt: $(CHECK_TOP_NETLIST) $(CHECK_CHAN_NETLIST) \
    $(CHECK_TOP_SPEF_slow) $(CHECK_TOP_SPEF_fast) $(CHECK_CHAN_SPEF_slow) $(CHECK_CHAN_SPEF_fast) \
    $(CHECK_SDCS) $(CHECK_ROOT)/flow/scripts/check_flat_timing.tcl
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_ROOT) && CHECK_MODE=$(call check_word,1,$*) CHECK_CORNER=$(call check_word,2,$*) \
		CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_CHAN_NETLIST=$(CHECK_CHAN_NETLIST) \
		CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(call check_word,2,$*)) \
		CHECK_CHAN_SPEF=$(CHECK_CHAN_SPEF_$(call check_word,2,$*)) \
		CHECK_FIGURES=$@.part CHECK_PATHS=$(CHECK_OUT)/flat_$*_paths.txt \
		timeout $(CHECK_FLAT_SECONDS) sta -no_init -no_splash -threads $(CHECK_CORES) -exit \
		flow/scripts/check_flat_timing.tcl > $(CHECK_OUT)/flat_$*.log 2>&1
	mv $@.part $@

$(CHECK_OUT)/areas_msch_chan.txt: $(CHECK_CHAN_ODB) $(CHECK_ROOT)/flow/scripts/check_areas.tcl
$(CHECK_OUT)/areas_yuma_msch.txt: $(CHECK_TOP_ODB) $(CHECK_ROOT)/flow/scripts/check_areas.tcl
$(CHECK_OUT)/areas_msch_chan_entry.txt: $(CHECK_CHAN_ENTRY_ODB) $(CHECK_ROOT)/flow/scripts/check_areas.tcl
$(CHECK_OUT)/areas_yuma_msch_entry.txt: $(CHECK_TOP_ENTRY_ODB) $(CHECK_ROOT)/flow/scripts/check_areas.tcl
$(CHECK_AREA_FIGURES) $(CHECK_ENTRY_FIGURES):
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_ROOT) && CHECK_ODB=$< CHECK_FIGURES=$@.part timeout $(CHECK_AREA_SECONDS) \
		openroad -exit -no_init -no_splash -threads 1 flow/scripts/check_areas.tcl > $(@:.txt=.log) 2>&1
	mv $@.part $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: checks check-flat-timing check-clocks check-crossing-skew check-utilization check-vt check-ir \
	check-clock-slew doc-tables

# make -k checks runs every check past the first failure.
checks: check-flat-timing check-clocks check-crossing-skew check-utilization check-vt check-ir check-clock-slew \
	check-divider-structure

check-flat-timing: $(CHECK_FLAT_FIGURES)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py --targets $(CHECK_TARGETS) $^

check-clocks: $(CHECK_FLAT_FIGURES)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_clocks.py --targets $(CHECK_TARGETS) $^

# Crossing skew per partition and the forwarded clocks at their ports, from
# the functional sessions. The tables go beside the figures.
CHECK_FUNC_FIGURES := $(CHECK_OUT)/flat_func_slow.txt $(CHECK_OUT)/flat_func_fast.txt

check-crossing-skew: $(CHECK_FUNC_FIGURES)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_crossing_skew.py --targets $(CHECK_TARGETS) \
		--tables $(CHECK_OUT) --run '$(CHECK_RUN)' --chan-run '$(CHECK_CHAN_RUN)' $^

check-utilization: $(CHECK_AREA_FIGURES) $(CHECK_ENTRY_FIGURES)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --targets $(CHECK_TARGETS) \
		--partition $(CHECK_OUT)/areas_msch_chan_entry.txt --top $(CHECK_OUT)/areas_yuma_msch_entry.txt \
		$(CHECK_UTILIZATION_FIGURES)

check-vt: $(CHECK_AREA_FIGURES)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_vt.py --targets $(CHECK_TARGETS) $^

check-ir:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_ir.py --partition $(CHECK_CHAN_SIGNOFF) --top $(CHECK_TOP_SIGNOFF) \
		--targets $(CHECK_TARGETS)

check-clock-slew: $(CHECK_FLAT_FIGURES)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_clock_slew.py --targets $(CHECK_TARGETS) \
		--top-sdc $(CHECK_ROOT)/constraints/yuma_msch_MODE.sdc \
		--partition-sdc $(CHECK_ROOT)/constraints/msch_chan_MODE.sdc $^

# The divider gates of both final databases: plain flops behind their enables
# and a clock from clk_core through buffers alone (check_divider_flops.tcl).
check-divider-structure:
	mkdir -p $(CHECK_OUT)
	for entry in msch_chan=$(CHECK_CHAN_ODB) yuma_msch=$(CHECK_TOP_ODB); do \
	  level=$${entry%%=*}; odb=$${entry#*=}; \
	  cd $(CHECK_ROOT) && DIVIDER_ODB=$$odb openroad -no_splash -exit -no_init \
	    flow/scripts/check_divider_flops.tcl > $(CHECK_OUT)/divider_structure_$$level.log 2>&1 \
	    || { cat $(CHECK_OUT)/divider_structure_$$level.log; echo "FAIL  $$level divider structure"; exit 1; }; \
	  grep -h 'FLW-0720\|FLW-0826' $(CHECK_OUT)/divider_structure_$$level.log; \
	done

# ------------------------------------------------------------------------------
# Failing cases
# ------------------------------------------------------------------------------

.PHONY: checks-bad check-flat-timing-bad check-clocks-bad check-crossing-skew-bad check-utilization-bad \
	check-vt-bad check-ir-bad check-views-bad check-clock-slew-bad check-divider-structure-bad

checks-bad: check-flat-timing-bad check-clocks-bad check-crossing-skew-bad check-utilization-bad check-vt-bad \
	check-ir-bad check-views-bad check-clock-slew-bad check-divider-structure-bad

# Tightened targets on the real figures, and a figure file cut short.
check-flat-timing-bad: $(CHECK_FLAT_FIGURES)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py \
		--targets $(CHECK_TIGHT) $^,$(CHECK_OUT)/flat_tight.log,^FAIL  func/fast worst hold)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py \
		--targets $(CHECK_TARGETS) $(filter-out %/flat_func_slow.txt,$^) \
		$(CHECK_CASES)/checks_flat_truncated.txt,$(CHECK_OUT)/flat_truncated.log,^FAIL  .*no end line)

check-clocks-bad: $(CHECK_FLAT_FIGURES)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_clocks.py \
		--targets $(CHECK_TIGHT) $^,$(CHECK_OUT)/clocks_tight.log,^FAIL  func/slow clk_core insertion)

# Tightened targets, a fast session that lost the figures of u_chan5, and one
# that found no clk_reg register launching into a clk_core register.
check-crossing-skew-bad: $(CHECK_FUNC_FIGURES)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_crossing_skew.py \
		--targets $(CHECK_TIGHT) $^,$(CHECK_OUT)/crossing_tight.log,^FAIL  func/slow u_chan0 clk_core and clk_media skew in the partition)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_crossing_skew.py \
		--targets $(CHECK_TARGETS) $(CHECK_OUT)/flat_func_slow.txt \
		$(CHECK_CASES)/checks_crossing_missing.txt,$(CHECK_OUT)/crossing_missing.log,^FAIL  func/fast u_chan5: no crossing skew figures)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_crossing_skew.py \
		--targets $(CHECK_TARGETS) $(CHECK_OUT)/flat_func_slow.txt \
		$(CHECK_CASES)/checks_crossing_reg_unpaired.txt,$(CHECK_OUT)/crossing_reg_unpaired.log,^FAIL  func/fast top clk_reg -> clk_core skew: no register pair)

# Tightened targets, and a top figure file cut short.
check-utilization-bad: $(CHECK_AREA_FIGURES) $(CHECK_ENTRY_FIGURES)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --targets $(CHECK_TIGHT) \
		--partition $(CHECK_OUT)/areas_msch_chan_entry.txt --top $(CHECK_OUT)/areas_yuma_msch_entry.txt \
		$(CHECK_UTILIZATION_FIGURES),$(CHECK_OUT)/utilization_tight.log,^FAIL  msch_chan utilization)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --targets $(CHECK_TARGETS) \
		--partition $(CHECK_OUT)/areas_msch_chan_entry.txt --top $(CHECK_CASES)/checks_areas_truncated.txt \
		$(CHECK_UTILIZATION_FIGURES),$(CHECK_OUT)/utilization_truncated.log,^FAIL  .*no end line)

check-vt-bad: $(CHECK_AREA_FIGURES)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_vt.py --targets $(CHECK_TIGHT) \
		$^,$(CHECK_OUT)/vt_tight.log,^FAIL  msch_chan SLVT)

# Written reports: drops that add to more than the limit, and an early run.
check-ir-bad:
	mkdir -p $(CHECK_OUT)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_ir.py \
		--partition $(CHECK_CASES)/checks_ir_partition.json --top $(CHECK_CASES)/checks_ir_top.json \
		--targets $(CHECK_TARGETS),$(CHECK_OUT)/ir_sum.log,^FAIL  .*at most 3.0%)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_ir.py \
		--partition $(CHECK_CASES)/checks_ir_early.json --top $(CHECK_CASES)/checks_ir_top.json \
		--targets $(CHECK_TARGETS),$(CHECK_OUT)/ir_early.log,^FAIL  .*early run)

# An SDC with a clock-path limit that the tree cannot meet.
check-clock-slew-bad: $(CHECK_FLAT_FIGURES)
	$(call check_expect_failure,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_clock_slew.py \
		--targets $(CHECK_TIGHT) --top-sdc $(CHECK_CASES)/checks_clock_slew_limit.sdc \
		--partition-sdc $(CHECK_ROOT)/constraints/msch_chan_MODE.sdc $^,$(CHECK_OUT)/clock_slew_limit.log,^FAIL  func/slow top clock-tree slew)

# The partition's final database with one divider gate clocked behind
# another clock gate.
check-divider-structure-bad:
	mkdir -p $(CHECK_OUT)
	cd $(CHECK_ROOT) && DIVIDER_GOOD_ODB=$(CHECK_CHAN_ODB) DIVIDER_BAD_ODB=$(CHECK_OUT)/divider_clock_gated.odb \
	  openroad -no_splash -exit -no_init tests/cases/divider_clock_gated.tcl > $(CHECK_OUT)/divider_clock_gated_make.log 2>&1
	$(call check_expect_failure,cd $(CHECK_ROOT) && DIVIDER_ODB=$(CHECK_OUT)/divider_clock_gated.odb \
		openroad -no_splash -exit -no_init flow/scripts/check_divider_flops.tcl,$(CHECK_OUT)/divider_clock_gated.log,FLW-0825)

# ------------------------------------------------------------------------------
# Tables for the documents
# ------------------------------------------------------------------------------

# The crossing-skew and forwarded-clock tables, copied into doc/tables with the
# runs of both levels named, whether or not the figures meet their targets.
CHECK_RUN      ?=
CHECK_CHAN_RUN ?=
CHECK_DOC_TABLES := crossing_skew.rst forwarded_clocks.rst

doc-tables: $(CHECK_FUNC_FIGURES)
	@test -n '$(CHECK_RUN)' -a -n '$(CHECK_CHAN_RUN)' || \
		{ echo "FAIL  doc-tables: set CHECK_RUN and CHECK_CHAN_RUN to the runs of the top and the partition"; exit 1; }
	rm -f $(addprefix $(CHECK_OUT)/,$(CHECK_DOC_TABLES))
	-$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_crossing_skew.py --targets $(CHECK_TARGETS) \
		--tables $(CHECK_OUT) --run '$(CHECK_RUN)' --chan-run '$(CHECK_CHAN_RUN)' $^ > $(CHECK_OUT)/doc_tables.log 2>&1
	for table in $(CHECK_DOC_TABLES); do \
		test -s $(CHECK_OUT)/$$table || { echo "FAIL  doc-tables: no $$table, see $(CHECK_OUT)/doc_tables.log"; exit 1; }; \
		cp $(CHECK_OUT)/$$table $(CHECK_ROOT)/doc/tables/$$table; \
	done
