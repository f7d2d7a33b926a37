# ==============================================================================
# msch_util.tcl : netlist helpers shared by the flow hooks
# ==============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tie cells whose output reaches nothing are removed with their nets.
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$output_net getITerms]] == 1 && ![llength [$output_net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Buffers whose output reaches nothing, such as those left on a scan hop that
# a restitch took away, are removed with their output nets.
proc remove_idle_buffers {} {
  set block   [ord::get_db_block]
  set total   0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    incr total $removed
  }
  return $total
}

proc signal_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The net that reaches the core from an input port, past its port buffer.
proc input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [signal_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# The scan output port takes the chain through its port buffer. A port that
# the tie cell drove directly gets a buffer of its own, so that the last flop
# of a chain does not drive the port wire.
proc connect_output {name net} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $name]
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer_name [string map {[ _ ] {}} $name]_buffer
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [$bterm getNet]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Manhattan distance between two points
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour tour through items {location payload}, from a start point.
proc tour {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e12
    set position 0
    foreach item $items {
      set step [distance $here [lindex $item 0]]
      if {$step < $best_distance} {
        set best $position
        set best_distance $step
      }
      incr position
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
  }
  return $order
}

# Flops in rows of row_height, west to east in even rows and back in odd ones.
proc serpentine {flops row_height} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# One chain from scan_in[index] through flops to scan_out[index].
proc stitch_chain {index flops} {
  set previous [input_net "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [signal_net $inst QN]
  }
  connect_output "scan_out\[$index\]" $previous
}

# Scan inputs that a net reaches directly or through buffers, which the
# placement's repair puts on long scan hops.
proc scan_inputs {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_buffer $inst] && $depth < 32} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_inputs $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Whether a net reaches an output port directly or through buffers.
proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst] && $depth < 32} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $name [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Flops of one chain in their stitched order, from scan_in[index] to
# scan_out[index]. A chain that forks or stops short is an error.
proc chain_flops {index} {
  set flops {}
  set net [input_net "scan_in\[$index\]"]
  while 1 {
    set next [scan_inputs $net 0]
    if {[llength $next] > 1} {
      utl::error FLW 735 "scan restitch: chain $index forks after [llength $flops] flops"
    }
    if {![llength $next]} {
      break
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$index\]" 0]} {
    utl::error FLW 736 "scan restitch: chain $index stops after [llength $flops] flops, short of scan_out\[$index\]"
  }
  return $flops
}

# ------------------------------------------------------------------------------
# ECO pin lists
# ------------------------------------------------------------------------------

# An instance or net by the name a router report gives, which may carry the
# backslashes of escaped brackets that the database name lacks. Returns NULL
# when neither form is found. kind: Inst or Net.
proc find_reported {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\\ {}} $name]]
  }
  return $object
}

# The nets of the pins listed one per line (INSTANCE/PIN) in path, such as
# the pins on which a detailed route stopped without an access point
# (DRT-1231). The pin's name, like the instance's, may carry the
# backslashes of escaped brackets (a partition's bus pin). An unknown
# instance or pin, or a pin on no net, stops the session with message id of
# the caller.
proc pin_file_nets {block path id who} {
  set nets {}
  set handle [open $path]
  foreach pin [split [string trim [read $handle]] "\n"] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst  [find_reported $block Inst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW $id "$who: no instance for pin $pin"
    }
    set name  [string range $pin [expr {$slash + 1}] end]
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      utl::error FLW $id "$who: no pin $name on [$inst getName] for pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW $id "$who: pin $pin is on no net"
    }
    lappend nets $net
  }
  close $handle
  return $nets
}

# The kit's three flavours of a cell (suffixes _R, _L and _SL) share one
# outline and the same pin shapes and differ only in their threshold layers,
# so a swap between them keeps the cell in place and its wires connected.
# In the third round on run top_route_7 the nets of 99 cells swapped by the
# second round's setup repair were routed again, and the worst path lost
# 17 ps on them (-17.8 to -35.0 ps at u_chan4/dn_half: 31.4 to 36.5 fF on
# one net).
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}
