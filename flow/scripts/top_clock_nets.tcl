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

# The clk_core registers that a data pin joins to a clk_reg register (the
# register file's answer, read data and settings, and the front end's
# reset), as clock pins. The crossing skew is judged on these pairs.
proc top_reg_partners {} {
  sta::worst_slack_cmd max
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set core_pins [dict create]
  dict for {pin corners} [dict get $latencies clk_core] {
    dict set core_pins [get_full_name [$pin instance]] $pin
  }
  set partners [dict create]
  dict for {pin corners} [dict get $latencies clk_reg] {
    set data    {}
    set outputs {}
    foreach register_pin [get_pins -of_objects [$pin instance]] {
      set port [lindex [split [get_full_name $register_pin] /] end]
      if {$port eq "D"} {
        lappend data $register_pin
      } elseif {$port in {Q QN}} {
        lappend outputs $register_pin
      }
    }
    set ends {}
    if {[llength $data]} {
      lappend ends {*}[get_fanin -to $data -flat -startpoints_only -trace_arcs enabled]
    }
    if {[llength $outputs]} {
      foreach end [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] {
        if {[string match */D [get_full_name $end]]} {
          lappend ends $end
        }
      }
    }
    foreach end $ends {
      if {[$end is_top_level_port]} continue
      set instance [get_full_name [$end instance]]
      if {[dict exists $core_pins $instance]} {
        dict set partners $instance [dict get $core_pins $instance]
      }
    }
  }
  if {[dict size $partners] == 0} {
    utl::error FLW 767 "top clock nets: no clk_core register exchanges data with a clk_reg register"
  }
  return [dict values $partners]
}

# The earliest and latest of the partners' arrivals at one corner (ps).
proc top_reg_partner_span {partners corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $partners {
    set vertex [lindex [$pin vertices] 0]
    lappend times [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
