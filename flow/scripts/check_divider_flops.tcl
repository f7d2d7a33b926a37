# ==============================================================================
# check_divider_flops.tcl : divider gates fed by plain flops, on a database
# ==============================================================================

# The check that the scan swap makes at floorplan, run on a database of any
# later stage (DIVIDER_ODB), and the clock path of each divider gate. Fails on
# any scan flop behind a divider gate and on any divider gate that is not
# clocked from clk_core through buffers and inverters alone.

if {![info exists ::env(DIVIDER_ODB)] || ![file exists $::env(DIVIDER_ODB)]} {
  utl::error FLW 715 "divider flops: DIVIDER_ODB is not set or names no file"
}
read_db $::env(DIVIDER_ODB)
source [file join [file dirname [info script]] msch_divider_flops.tcl]
check_divider_flops [ord::get_db_block]
check_divider_clocks [ord::get_db_block]
