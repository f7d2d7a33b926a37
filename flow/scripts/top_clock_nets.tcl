# ==============================================================================
# top_clock_nets.tcl : clock tree queries shared by balance and trim
# ==============================================================================

proc top_um {value} {
  return [ord::dbu_to_microns $value]
}

proc top_centre {box} {
  return [list [expr {([top_um [$box xMin]] + [top_um [$box xMax]]) / 2.0}] \
               [expr {([top_um [$box yMin]] + [top_um [$box yMax]]) / 2.0}]]
}

proc top_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate nearest above a net, through buffers, or an empty string for
# the free tree.
proc top_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [top_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
