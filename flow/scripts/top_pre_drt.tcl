# ==============================================================================
# top_pre_drt.tcl : trunk rule before detailed routing
# ==============================================================================

# Triple width and double spacing on M6 and M7 for every trunk net. The
# kit's deck forbids a width that is an even multiple of the minimum (32 nm)
# across the wire (rules M6.W.3 and M7.W.3): the double width of runs up to
# top_route_7 (64 nm) broke M6.W.3 at 8 places near the spine's middle line
# in the windows that sign-off's deck read on that run's ECO database, while
# the router saw no violation. Only the detailed router sees the rule. The
# global router counted each such net about ten times over against a tile's
# capacity, could not remove the overflow, and in the incremental routes of
# the repair sessions its edge usage overran (GRT-0228).
source [file join [file dirname [info script]] top_trunk_band.tcl]

if {[[ord::get_db_block] findNonDefaultRule clk_trunk] eq "NULL"} {
  create_ndr -name clk_trunk \
    -width   [list M6 $::trunk_rule_width M7 $::trunk_rule_width] \
    -spacing [list M6 $::trunk_rule_spacing M7 $::trunk_rule_spacing]
}
foreach net [top_trunk_nets] {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
utl::info FLW 787 "top trunk: [llength [top_trunk_nets]] nets on rule clk_trunk"
