# ==============================================================================
# config.mk : ORFS settings for the channel partition
# ==============================================================================

CHAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = msch_chan
export DESIGN_NICKNAME = msch_chan
export PLATFORM        = asap7

export CHAN_FLOW_DIR = $(CHAN_ROOT)/flow
export CHAN_SDC      = $(CHAN_ROOT)/constraints/msch_chan_flow.sdc

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

# The partition's sources are the ones its design file names.
CHAN_RTL ?= $(addprefix $(CHAN_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(CHAN_ROOT)/designs/msch_chan.json'))['files']))"))

export VERILOG_FILES      = $(CHAN_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(CHAN_SDC)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner against the clk_core period. The stock
# adder map and Yosys's own ABC pass give slower logic at this size. LVT comes
# first, so flops and clock buffers are LVT, and SLVT stays under its 32% share.
# State machines keep their RTL encoding, so that each register has a
# partner in the sign-off proofs.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0
export SYNTH_SCRIPT           = $(CHAN_FLOW_DIR)/scripts/msch_synth.tcl

# A gate for fewer registers costs more area than the enable muxes it saves.
export CHAN_CLOCK_GATE_MIN_REGISTERS = 8

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Synthesis gives 4,229 um2 of cells, and the scan swap adds 0.073 um2 to
# each of 7,146 flops, so 4,750 um2 enter placement. At 58% that needs a core
# of 8,190 um2. With the long edge at 120 um toward the spine, that is 2223
# sites by 253 rows (120.042 x 68.31 um), with 1.08 um to the die edge, four
# rows and twenty sites. Since run chan_xp_1 the xp gates are free
# (flow/chan.mk), and 4,263 um2 enter placement (52.0%).
export DIE_AREA  = 0 0 122.202 70.47
export CORE_AREA = 1.08 1.08 121.122 69.39

export FOOTPRINT_TCL      = $(CHAN_FLOW_DIR)/scripts/msch_chan_pins.tcl
export POST_FLOORPLAN_TCL = $(CHAN_FLOW_DIR)/scripts/msch_scan_swap.tcl
export PDN_TCL            = $(CHAN_FLOW_DIR)/scripts/msch_chan_pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(CHAN_FLOW_DIR)/scripts/msch_post_global_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The specification's window of 260 ps from the pin to every register needs
# SLVT tree buffers. The same tree in LVT put clk_core registers up to 289 ps
# after the pin (run chan_clock_1), and the tree's few hundred buffers move
# the SLVT share by about one point. Wires are estimated on M5. The divider
# gates and muxes sit at the clock pin (PRE_CTS_TCL), and POST_CTS_TCL levels
# the branches.
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL            = $(CHAN_FLOW_DIR)/scripts/msch_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHAN_FLOW_DIR)/scripts/msch_post_cts.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The flow itself repairs no hold; msch_hold_repair.tcl uses this margin at
# FF and 30 ps at SS (flow/chan.mk).
# Routed wires cost up to 41 ps of setup at SS and 8 ps of hold against the
# placement estimate (runs chan_route_3 and chan_route_4), and slew at the
# scan enable's pins grew past the limit, so setup, hold, slew and load are
# repaired with margins in ps and percent.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# test_mode selects the divided clocks ahead of the port budgets' reference
# pin, where the stock report's report_checks -from does not end. The
# project's own report script times the placed design instead.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(CHAN_FLOW_DIR)/scripts/msch_pre_grt.tcl

# Global route's repair times both corners in one session, where hold at the
# divided and forwarded clocks read up to 600 ps too pessimistic after the
# first tree. Setup was repaired after the tree, so routing goes without it.
export SKIP_INCREMENTAL_REPAIR = 1
