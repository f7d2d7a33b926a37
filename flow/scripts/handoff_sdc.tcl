# ==============================================================================
# handoff_sdc.tcl : one mode's constraints written out for integration
# ==============================================================================

# Run from the project root with VIEWS_DESIGN (msch_chan or yuma_msch),
# VIEWS_ODB, VIEWS_SPEF, VIEWS_MODE (func or shift), VIEWS_SDC (the file to
# write) and, for the top, CHAN_VIEWS. The constraints place each port budget
# at the register nearest the mean clock arrival, found with the sign-off
# command's helpers. The written file names that register's clock pin, so it
# reads in any timer without them. It is written at the slow corner.

set platform /opt/orfs/flow/platforms/asap7
set design   $::env(VIEWS_DESIGN)
set mode     $::env(VIEWS_MODE)

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
if {$design eq "yuma_msch"} {
  read_liberty $::env(CHAN_VIEWS)/msch_chan_slow.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
}

read_db $::env(VIEWS_ODB)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  puts "handoff_sdc: no SPEF, placement estimate"
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------------------

write_sdc -no_timestamp $::env(VIEWS_SDC)
puts "handoff_sdc: $design $mode written"
