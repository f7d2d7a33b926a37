# ==============================================================================
# divider_clock_gated.tcl : a divider gate clocked behind another clock gate
# ==============================================================================

# The first divider gate's clock pin moves to the output of the first clock
# gate outside the dividers, as the tree step of run top_grt_8 did at the top.
read_db $::env(DIVIDER_GOOD_ODB)
set block [ord::get_db_block]

set divider ""
set other   ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match *u_clkdiv* [$inst getName]]} {
    if {$divider eq ""} { set divider $inst }
  } elseif {$other eq "" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set other $inst
  }
}
if {$divider eq "" || $other eq ""} {
  error "divider_clock_gated: no divider gate or no other clock gate"
}
set clock [$divider findITerm CLK]
$clock disconnect
$clock connect [[$other findITerm GCLK] getNet]
puts "divider_clock_gated: [$divider getName] now clocked by [$other getName]"

write_db $::env(DIVIDER_BAD_ODB)
