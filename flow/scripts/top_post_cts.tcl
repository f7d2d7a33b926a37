# ==============================================================================
# top_post_cts.tcl : spine trunk, port budgets, setup repair
# ==============================================================================

source [file join [file dirname [info script]] top_clock_trunk.tcl]

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built and balanced, so the SDC is read again before
# repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Setup only. Hold is repaired afterwards with the fast corner alone, once
# for each mode, because with both corners loaded the divided and forwarded
# clocks mix the corners' latencies.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
