# ==============================================================================
# msch_divider_flops.tcl : the dividers' counters stay out of the scan chains
# ==============================================================================

# A divider's clock gate takes its enable from the divider's counter. The
# counter must be a plain flop, which the clear holds at 0 through shift:
# a scan flop there takes a bit of the scan load, and the gate then pulses
# on the first clk_core edges after scan exit, before the clear has reached
# the counter. The scan swap keeps the counters plain by name; this check
# reads the netlist itself, so that a counter that synthesis names after some
# other wire cannot pass unseen.
#
# The fan-in of the enable pin of every clock gate inside a u_clkdiv
# instance is followed back through combinational cells to the first flops.
# The procedure returns one "gate flop cell" entry for each scan flop found.

# Clock gates inside a u_clkdiv instance.
proc divider_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clkdiv* [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc divider_gate_scan_flops {block {gates {}}} {
  if {![llength $gates]} {
    set gates [divider_gates $block]
  }
  set found {}
  foreach inst $gates {
    set seen  [dict create]
    set queue [list [[$inst findITerm ENA] getNet]]
    set depth 0
    while {[llength $queue] && $depth < 12} {
      set next {}
      foreach net $queue {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set driver      [$iterm getInst]
          set driver_cell [[$driver getMaster] getName]
          if {[string match SDF* $driver_cell]} {
            lappend found [list [$inst getName] [$driver getName] $driver_cell]
          } elseif {[[$driver getMaster] isSequential]} {
            continue
          } else {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set queue $next
      incr depth
    }
    if {[llength $queue]} {
      utl::error FLW 716 "divider flops: the enable of [$inst getName] has a combinational fan-in deeper than 12 cells"
    }
  }
  return $found
}

# Fails the session on any scan flop behind a divider gate.
proc check_divider_flops {block} {
  set gates [divider_gates $block]
  if {![llength $gates]} {
    utl::error FLW 717 "divider flops: no clock gate inside a u_clkdiv instance"
  }
  set found [divider_gate_scan_flops $block $gates]
  foreach entry $found {
    lassign $entry gate flop cell
    utl::warn FLW 718 "divider flops: $flop ($cell) drives the enable of $gate"
  }
  if {[llength $found]} {
    utl::error FLW 719 "divider flops: [llength $found] scan flops behind the divider gates"
  }
  utl::info FLW 720 "divider flops: [llength $gates] divider gates, every flop behind their enables is plain"
}

# Each divider gate's clock comes from the level's clk_core port through
# buffers and inverters alone. Run top_grt_8's tree step hung the clk_reg
# gate on a net behind another clock gate, which would have stopped clk_reg
# whenever that gate was off. Returns one "gate cell" entry for each gate
# whose clock path meets any other cell (or no clk_core port).
proc divider_gate_clock_faults {block {gates {}}} {
  if {![llength $gates]} {
    set gates [divider_gates $block]
  }
  set found {}
  foreach gate $gates {
    set net    [[$gate findITerm CLK] getNet]
    set reason ""
    for {set hops 0} {$reason eq ""} {incr hops} {
      if {$net eq "NULL" || $hops > 200} {
        set reason "no driver"
        break
      }
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk_core] >= 0} {
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        set reason "no driver"
        break
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set reason "[$driver getName] ($master)"
        break
      }
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      set net $input
    }
    if {$reason ne ""} {
      lappend found [list [$gate getName] $reason]
    }
  }
  return $found
}

# Fails the session on any divider gate whose clock does not come from
# clk_core through buffers and inverters alone.
proc check_divider_clocks {block} {
  set gates [divider_gates $block]
  if {![llength $gates]} {
    utl::error FLW 717 "divider flops: no clock gate inside a u_clkdiv instance"
  }
  set found [divider_gate_clock_faults $block $gates]
  foreach entry $found {
    lassign $entry gate reason
    utl::warn FLW 824 "divider clocks: the clock of $gate passes $reason"
  }
  if {[llength $found]} {
    utl::error FLW 825 "divider clocks: [llength $found] divider gates not clocked from clk_core through buffers alone"
  }
  utl::info FLW 826 "divider clocks: [llength $gates] divider gates, each clocked from clk_core through buffers and inverters"
}

# For a database built before the scan swap kept every counter plain: each
# scan flop behind a divider gate becomes the plain flop of the same drive
# and threshold, in the same place, and leaves its chain. The scan input that
# it fed (directly or through scan repeaters, which are buffers and
# inverters) takes its own scan input net instead, so the chain keeps its
# order less one flop. Returns the number of flops made plain.
proc plain_divider_flops {block} {
  set count 0
  foreach entry [divider_gate_scan_flops $block] {
    lassign $entry gate name cell
    set flop [$block findInst $name]
    if {$flop eq "NULL" || ![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      utl::error FLW 794 "divider flops: cannot make $name ($cell) plain"
    }
    set plain [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
    if {$plain eq "NULL"} {
      utl::error FLW 795 "divider flops: no cell DFFHQNx${drive}_ASAP7_75t_$flavour"
    }
    set nets {}
    foreach pin {D CLK QN SI} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    set scan_in [dict get $nets SI]
    set output  [dict get $nets QN]

    # The chain's next hop: loads of the output that are scan inputs or the
    # first repeater of a scan hop (a buffer or inverter whose fan-out ends
    # in scan inputs only).
    set hops {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [scan_hop_only $load]} {
        lappend hops $iterm
      }
    }
    if {[llength $hops] != 1} {
      utl::error FLW 796 "divider flops: $name has [llength $hops] next scan hops, one expected"
    }

    set location [$flop getLocation]
    set orient   [$flop getOrient]
    odb::dbInst_destroy $flop
    set new_flop [odb::dbInst_create $block $plain $name]
    $new_flop setOrient $orient
    $new_flop setLocation [lindex $location 0] [lindex $location 1]
    $new_flop setPlacementStatus PLACED
    foreach pin {D CLK QN} {
      [$new_flop findITerm $pin] connect [dict get $nets $pin]
    }
    set hop [lindex $hops 0]
    $hop disconnect
    $hop connect $scan_in
    utl::info FLW 797 "divider flops: $name made [$plain getName], next hop [[$hop getInst] getName] now on [$scan_in getName]"
    incr count
  }
  return $count
}

# A buffer or inverter whose output reaches scan inputs only, through more
# buffers and inverters.
proc scan_hop_only {inst} {
  set cell [[$inst getMaster] getName]
  if {![string match BUF* $cell] && ![string match INV* $cell]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      if {[[$load getMTerm] getName] eq "SI"} continue
      if {[$load isInputSignal] && [scan_hop_only [$load getInst]]} continue
      return 0
    }
  }
  return 1
}
