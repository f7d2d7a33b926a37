# ==============================================================================
# config.mk : yuma_msch settings for OpenROAD-flow-scripts
# ==============================================================================

TOP_HOME      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS    = $(TOP_HOME)/flow/scripts

# The clock scripts read the partition's insertion beside its views.
export CHAN_ABSTRACT ?= $(TOP_HOME)/build/msch_chan/views
export CHAN_GDS      ?= $(TOP_HOME)/build/msch_chan/results/asap7/msch_chan/eco/6_final.gds

# The partition's synthesis and scan scripts serve the top as well.
export CHAN_FLOW_DIR = $(TOP_HOME)/flow

export DESIGN_NAME     = yuma_msch
export DESIGN_NICKNAME = yuma_msch
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

# The partition enters through its Liberty view, so its own top is left out.
TOP_VERILOG_FILES  ?= $(filter-out %/msch_chan.sv,$(sort $(wildcard $(TOP_HOME)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang

# The flow leaves test_mode and scan_en free, so that shift paths get hold
# repair too. Sign-off holds them by case analysis in each mode.
export SDC_FILE              = $(TOP_HOME)/constraints/yuma_msch_flow.sdc
export TOP_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(CHAN_ABSTRACT)/msch_chan.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(CHAN_ABSTRACT)/msch_chan_slow.lib $(SRAM_LIB)

# Repair sees both corners, each with its macro views.
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CHAN_ABSTRACT)/msch_chan_slow.lib $(SRAM_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CHAN_ABSTRACT)/msch_chan_fast.lib $(SRAM_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The partition's recipe: flat, no adder map, one ABC pass at the clk_core
# period, and one clock gate for each enable that holds eight registers or
# more. The ABC pass buffers for speed, and global placement removes those
# buffers again.
# SLVT is loaded for the clock trunk's buffers alone, and the dont-use list
# in top.mk keeps it out of synthesis and repair.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HIERARCHICAL     = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_SCRIPT           = $(CHAN_FLOW_DIR)/scripts/msch_synth.tcl
export CHAN_CLOCK_GATE_MIN_REGISTERS = 8

# The return buffers are register arrays of up to 4,640 bits, built from flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is fixed at its RTL-freeze size (603.504 x 299.700 um, 180,870
# um2), which the top's synthesized cells and scan swap gave at 52% then. The
# floorplan hook reports the utilization of each new synthesis against it.
export TOP_UTILIZATION     = 52
export TOP_CORE_HEIGHT     = 295.380
export TOP_CHANNEL_UM      = 10
export TOP_SPINE_WIRES     = 850
export PRE_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/top_die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
# Placing every port here also skips the flow's own pin placement.
export FOOTPRINT_TCL       = $(TOP_SCRIPTS)/top_pins.tcl
export POST_TAPCELL_TCL    = $(TOP_SCRIPTS)/top_channels.tcl
export PDN_TCL             = $(TOP_SCRIPTS)/top_pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7

# Scan flops replace the plain ones; the div_clear registers and the divider
# counters stay plain, so that they hold every divider cleared through shift.
export POST_FLOORPLAN_TCL  = $(TOP_SCRIPTS)/top_post_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The host logic between the checkpoint SRAMs and column 0 overflowed global
# routing at 0.55 once the tree and hold buffers were in, while the spine
# east of it stays nearly empty, so the placer spreads it further.
export PLACE_DENSITY         = 0.40
# The spine's first segment, between the westmost write-buffer SRAM and
# column 1, is filled to at most this share of its sites in global placement
# (top_pre_global_place.tcl): runs top_route_4 and top_route_5 stalled in
# their detailed route there. At 60% (run top_grt_8) setup at global route
# came out at -0.02 ps after repair, against -42.6 ps at 75% (run top_grt_7)
# and -19.5 ps with no limit (run top_grt_5).
export TOP_SPINE_START_DENSITY = 60
export PRE_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/top_pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_post_global_place.tcl
export POST_RESIZE_TCL       = $(TOP_SCRIPTS)/top_post_resize.tcl
export HOLD_SLACK_MARGIN     = 20
export SETUP_SLACK_MARGIN    = 0
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree builder clocks the top's own registers with large LVT buffers.
# The partitions' trunk, the SRAM clocks and the balance between them are
# added after it (top_clock_trunk.tcl). Its own nets take no wider rule: the
# router dropped the builder's double spacing in the crowded host area. The
# trunk's nets get a rule of their own before global routing.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Clock nets that drive buffers go on M6 and M7, which have the least
# resistance. Before global routing an M6 band on the spine's middle line is
# blocked; after it the blockage is removed and the trunk nets are guided
# along the band. They get double width and spacing before detailed routing.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_SCRIPTS)/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_SCRIPTS)/top_pre_drt.tcl

# Global route's repair would time both corners in one session, where the
# divided and forwarded clocks mix their latencies. Setup was repaired after
# the tree and hold with the fast corner alone, so routing goes without it.
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

# The platform ships no layout for the SRAM, so its cell stays empty.
export ADDITIONAL_GDS  = $(CHAN_GDS)
export GDS_ALLOW_EMPTY = fakeram7_64x256
