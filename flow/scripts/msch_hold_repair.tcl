# ==============================================================================
# msch_hold_repair.tcl : hold repair after the tree, one corner alone
# ==============================================================================

# Run from the project root with CHAN_ODB (read and written in place),
# CHAN_CORNER (FF or SS), CHAN_HOLD_MARGIN (ps) and CHAN_SDC set, once with
# the functional and once with the shift SDC at each corner. The flow SDC,
# which leaves test_mode free, gives a divided clock the bypass path's early
# latency and the counter path's late one, 26 ps apart.

set platform /opt/orfs/flow/platforms/asap7

foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_$::env(CHAN_CORNER)_nldm_2*.lib*] {
    if {[string match *SIMPLE_RVT_$::env(CHAN_CORNER)_nldm_250407* $lib]} {
      continue
    }
    read_liberty $lib
  }
}

read_db $::env(CHAN_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHAN_SDC)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the gated registers' scan paths would go untimed. With
# scan_en free, both their D and SI paths are timed.
if {[string match *_shift.sdc $::env(CHAN_SDC)]} {
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
# The flow's list (flow/chan.mk, CHAN_DONT_USE).
set_dont_use $::env(CHAN_DONT_USE)

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(CHAN_HOLD_MARGIN) -max_buffer_percent 30 -verbose
report_worst_slack -min

detailed_placement
check_placement -verbose
write_db $::env(CHAN_ODB)
