# ==============================================================================
# check_estimate.tcl : netlist and estimated parasitics of an unrouted database
# ==============================================================================

# Run with CHECK_ODB, CHECK_NETLIST and CHECK_SPEF set. Stands in for the
# extracted SPEF until a level is routed. Clock nets get the M5 estimate that
# the partition's tree scripts use.

set platform /opt/orfs/flow/platforms/asap7

foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

write_verilog $::env(CHECK_NETLIST)
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
