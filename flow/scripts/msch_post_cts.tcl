# ==============================================================================
# msch_post_cts.tcl : clock balance, chain order, setup repair
# ==============================================================================

set ::clock_tree_built 1
source $::env(CHAN_FLOW_DIR)/scripts/msch_clock_balance.tcl

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built and balanced, so the SDC is read again before
# repair.
read_sdc $::env(CHAN_SDC)

source $::env(CHAN_FLOW_DIR)/scripts/msch_scan_restitch.tcl

# Setup only. With both corners loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast one too, so hold is repaired
# afterwards with the fast corner alone, once for each mode.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
