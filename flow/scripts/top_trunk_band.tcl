# ==============================================================================
# top_trunk_band.tcl : trunk nets and their tracks on the middle line
# ==============================================================================

# The trunk runs in the global route's tile row on the spine's middle line,
# nine M6 tracks of 64 nm (576 nm), enough for three trunk nets side by side
# at the trunk rule's width and spacing (3 x 96 + 4 x 72 = 576 nm). The
# blockage reaches a tile beyond it on both sides, so that the row stays free
# whatever the tile size.
set ::top_band_half 0.60

# The trunk rule on M6 and M7 (top_pre_drt.tcl, top_eco.tcl), in um: three
# times the 32 nm minimum width, since the kit's deck forbids an even
# multiple across a wire (M6.W.3, M7.W.3), and the spacing that the LEF's
# table asks beside a wire over 32 nm wide (72 nm). With 64 nm the router
# kept 64 nm from the trunk, and sign-off's routing check found 25 M6
# spacing violations against the table at the trunk nets (run top_eco_4).
set ::trunk_rule_width   0.096
set ::trunk_rule_spacing 0.072

# The nets driven by the trunk's buffers.
proc top_trunk_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The band in um: from the root buffer to the last tap, centred on the
# middle line between the partition rows. The last value is the middle line.
proc top_trunk_band {} {
  set block    [ord::get_db_block]
  set south_y  -1e9
  set north_y   1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "msch_chan"} continue
    regexp {^u_chan(\d)$} [$inst getName] -> channel
    set box [$inst getBBox]
    if {$channel < 4} {
      set north_y [expr {min($north_y, [ord::dbu_to_microns [$box yMin]])}]
    } else {
      set south_y [expr {max($south_y, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  set middle [expr {($south_y + $north_y) / 2.0}]
  set x0 1e9
  set x1 -1e9
  foreach inst [$block getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
    set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
  }
  return [list $x0 [expr {$middle - $::top_band_half}] $x1 [expr {$middle + $::top_band_half}] $middle]
}
