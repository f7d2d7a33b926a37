# ==============================================================================
# handoff_top_views.tcl : top Liberty and LEF views for integration
# ==============================================================================

# Run from the project root with TOP_ODB, TOP_SPEF, TOP_CORNER (slow, typical
# or fast), CHAN_VIEWS and VIEWS_OUT, one corner a session: with several
# corners loaded, the fast view gets the slow clock-to-output.

set platform /opt/orfs/flow/platforms/asap7
set corner   $::env(TOP_CORNER)
set lib_tag  [dict get {slow SS fast FF typical TT} $corner]
set out      $::env(VIEWS_OUT)

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${lib_tag}_nldm_2*.lib*] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $::env(CHAN_VIEWS)/msch_chan_$corner.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(TOP_ODB)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/yuma_msch_func.sdc
source $platform/setRC.tcl
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

file mkdir $out
write_timing_model -library_name yuma_msch_$corner $out/yuma_msch_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/yuma_msch.lef
}
