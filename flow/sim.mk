# ==============================================================================
# sim.mk : reset, divider-phase and scan-shift simulations
# ==============================================================================

SIM_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_WORK   ?= $(SIM_ROOT)/build/sim
SIM_PYTHON ?= python3
SIM_SCRIPT := $(SIM_ROOT)/scripts/sim
SIM_CASES  := $(SIM_ROOT)/tests/cases

# final netlists of both levels
SIM_CHAN_NETLIST ?= $(SIM_ROOT)/build/msch_chan/results/asap7/msch_chan/eco/6_final.v
SIM_TOP_NETLIST  ?= $(SIM_ROOT)/build/yuma_msch/work/results/asap7/yuma_msch/eco/6_final.v

# A database set here stands in for its netlist, and each check writes the
# netlist from it. This serves runs before the final stage.
SIM_CHAN_ODB ?=
SIM_TOP_ODB  ?=

# what each check runs on
SIM_DESIGNS     ?= rtl netlist
SIM_SCAN_LEVELS ?= chan top
SIM_SEEDS       ?= 1,2,3

SIM_NETLISTS = --chan-netlist $(SIM_CHAN_NETLIST) --top-netlist $(SIM_TOP_NETLIST) --work $(SIM_WORK) \
	$(if $(SIM_CHAN_ODB),--chan-odb $(SIM_CHAN_ODB)) $(if $(SIM_TOP_ODB),--top-odb $(SIM_TOP_ODB))

.PHONY: sim sim-reset sim-dividers sim-scan sim-reset-bad sim-dividers-bad sim-scan-bad

sim: sim-reset sim-dividers sim-scan

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every run goes ahead when one fails, and the target fails at the end. The
# reset check runs in Icarus, four-state, from unknown values everywhere.
sim-reset:
	@status=0; for design in $(SIM_DESIGNS); do \
		$(SIM_PYTHON) $(SIM_SCRIPT)/sim_reset.py --design $$design $(SIM_NETLISTS) || status=1; \
	done; exit $$status

# Verilator, from random starts, one run per seed
sim-dividers:
	@status=0; for design in $(SIM_DESIGNS); do \
		$(SIM_PYTHON) $(SIM_SCRIPT)/sim_dividers.py --design $$design --seeds $(SIM_SEEDS) $(SIM_NETLISTS) || status=1; \
	done; exit $$status

# The partition's chains shift in Icarus with four-state values, the top's in
# Verilator, where Icarus would take about ten minutes.
sim-scan:
	@status=0; for level in $(SIM_SCAN_LEVELS); do \
		$(SIM_PYTHON) $(SIM_SCRIPT)/sim_scan.py --level $$level $(SIM_NETLISTS) || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Bad inputs, each of which must fail on its own line; each prints its output
# indented and a verdict line of its own (bad_case_output, bad_case_verdict)
# ------------------------------------------------------------------------------

# A power-on reset of 2 cycles never clears the dividers, so the clocks and
# the PHY outputs stay unknown even when the reset ports start high.
sim-reset-bad:
	@mkdir -p $(SIM_WORK)
	@$(SIM_PYTHON) $(SIM_SCRIPT)/sim_reset.py --design rtl --work $(SIM_WORK) \
		--case $(SIM_CASES)/sim_reset_short_power_on.json > $(SIM_WORK)/sim_reset_bad.log; \
	status=$$?; $(call bad_case_output,sim-reset-bad,$(SIM_WORK)/sim_reset_bad.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  after_clocks: phy_clk_media_ca unknown' $(SIM_WORK)/sim_reset_bad.log && \
	grep -q '^FAIL  after_clocks: host_in_reset falls at edge 0' $(SIM_WORK)/sim_reset_bad.log \
	$(call bad_case_verdict,sim-reset-bad)

# Four edits of the RTL, each of which must fail on its own lines. The
# partitions' counters take their clear one register early and run one
# clk_core cycle ahead of reg_clk. The clk_ca gate takes the enable of the
# next count, so the internal clk_ca pulses one edge late while the forwarded
# clocks stay in phase. A core reset alone clears the dividers. The core
# reset has no stretch, so every partition leaves reset one edge before its
# clear ends and clk_media pulses there outside reset.
sim-dividers-bad:
	@mkdir -p $(SIM_WORK)
	@$(SIM_PYTHON) $(SIM_SCRIPT)/sim_dividers.py --design rtl --seeds 1 --work $(SIM_WORK) \
		--case $(SIM_CASES)/sim_dividers_early_clear.json > $(SIM_WORK)/sim_dividers_bad.log; \
	status=$$?; $(call bad_case_output,sim-dividers-bad (early clear),$(SIM_WORK)/sim_dividers_bad.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  seed 1, power_on: clk_media first rises at edge 5 (6 expected)' $(SIM_WORK)/sim_dividers_bad.log && \
	grep -q '^FAIL  seed 1, scan_exit: nine dividers' $(SIM_WORK)/sim_dividers_bad.log \
	$(call bad_case_verdict,sim-dividers-bad (early clear))
	@$(SIM_PYTHON) $(SIM_SCRIPT)/sim_dividers.py --design rtl --seeds 1 --work $(SIM_WORK) \
		--case $(SIM_CASES)/sim_dividers_late_ca_gate.json > $(SIM_WORK)/sim_dividers_late_ca.log; \
	status=$$?; $(call bad_case_output,sim-dividers-bad (late clk_ca gate),$(SIM_WORK)/sim_dividers_late_ca.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  seed 1, power_on: internal clk_media, clk_ca and clk_reg' $(SIM_WORK)/sim_dividers_late_ca.log && \
	grep -q '^PASS  seed 1, power_on: nine dividers at the expected count' $(SIM_WORK)/sim_dividers_late_ca.log \
	$(call bad_case_verdict,sim-dividers-bad (late clk_ca gate))
	@$(SIM_PYTHON) $(SIM_SCRIPT)/sim_dividers.py --design rtl --seeds 1 --work $(SIM_WORK) \
		--case $(SIM_CASES)/sim_dividers_core_reset_clear.json > $(SIM_WORK)/sim_dividers_core_reset.log; \
	status=$$?; $(call bad_case_output,sim-dividers-bad (core reset clears),$(SIM_WORK)/sim_dividers_core_reset.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  seed 1, core_reset: rst_core_n low' $(SIM_WORK)/sim_dividers_core_reset.log \
	$(call bad_case_verdict,sim-dividers-bad (core reset clears))
	@$(SIM_PYTHON) $(SIM_SCRIPT)/sim_dividers.py --design rtl --seeds 1 --work $(SIM_WORK) \
		--case $(SIM_CASES)/sim_dividers_no_stretch.json > $(SIM_WORK)/sim_dividers_no_stretch.log; \
	status=$$?; $(call bad_case_output,sim-dividers-bad (no stretch),$(SIM_WORK)/sim_dividers_no_stretch.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  seed 1, power_on: .* pulses while div_clear held the counters, 8 outside reset' $(SIM_WORK)/sim_dividers_no_stretch.log && \
	grep -q '^PASS  seed 1, power_on: nine dividers at the expected count' $(SIM_WORK)/sim_dividers_no_stretch.log \
	$(call bad_case_verdict,sim-dividers-bad (no stretch))

# One flop of partition chain 2 has its scan enable tied low, so that chain
# alone loses the pattern.
sim-scan-bad:
	@mkdir -p $(SIM_WORK)
	@$(SIM_PYTHON) $(SIM_SCRIPT)/sim_scan.py --level chan $(SIM_NETLISTS) \
		--case $(SIM_CASES)/sim_scan_se_stuck.json > $(SIM_WORK)/sim_scan_bad.log; \
	status=$$?; $(call bad_case_output,sim-scan-bad,$(SIM_WORK)/sim_scan_bad.log); \
	test $$status -eq 1 && \
	grep -q '^FAIL  chain 2: .* pattern never arrived' $(SIM_WORK)/sim_scan_bad.log && \
	grep -q '^PASS  chain 3: ' $(SIM_WORK)/sim_scan_bad.log \
	$(call bad_case_verdict,sim-scan-bad)
