# ==============================================================================
# checks_clock_slew_limit.sdc : a clock-path slew limit no tree can meet
# ==============================================================================

set_max_transition 5.0 -clock_path [all_clocks]
