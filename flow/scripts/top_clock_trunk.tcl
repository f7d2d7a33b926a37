# ==============================================================================
# top_clock_trunk.tcl : spine clock trunk, SRAM clocks and balance
# ==============================================================================

# Sourced after the tree builder, which has built the register tree of
# clk_core without the macros. The partitions get a balanced trunk from the
# centre of the spine, the SRAMs hang on the register tree, and the register
# tree gets delay buffers at its root, so that the top's own sinks fall in
# the window that the partitions' registers span.

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] top_clock_wires.tcl]
source [file join [file dirname [info script]] top_clock_nets.tcl]

set block        [ord::get_db_block]
set port_net     [[$block findBTerm clk_core] getNet]
set slow_corner  [lindex $::env(CORNERS) 0]
set fast_corner  [lindex $::env(CORNERS) 1]

# The flow leaves test_mode free, and clk_core then also reaches the clk_reg
# registers through the bypass muxes. The balance is made in functional mode.
set_case_analysis 0 [get_ports test_mode]

# The trunk takes SLVT buffers, about 15% faster than LVT at SS, since its
# stages set the partitions' share of the insertion. BUFx12f is faster than
# BUFx24 into the 20 to 30 fF of a trunk segment (22 against 27 ps at SS).
set trunk_cell   BUFx12f_ASAP7_75t_SL
set sram_cell    BUFx4_ASAP7_75t_SL
set ::delay_cell BUFx4_ASAP7_75t_SL
set trunk_span   140.0
set macro_halo   2.5

# The partition's registers lie within its window around its mean insertion,
# and the top's own sinks must lie within the span of the eight windows. The
# partition is built to a window of 60 ps.
set partition_window 60.0
set window_margin    10.0

# The register tree comes out later on its routes than on this estimate, by
# 43 ps extracted in run top_route_2 and 28.6 ps on average at global route
# in run top_grt_4, while the trunk on its reserved tracks keeps its
# estimate. The top's registers are balanced this much early, and
# top_clock_trim.tcl sets the balance again on the global routes.
set ::route_lead     40.0

# The SRAM inputs need 50 ps of hold at every corner. Clocking the SRAMs this
# much before the registers' mean keeps them inside the window and meets part
# of it without buffers.
set sram_lead    25.0

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

# A trunk buffer that lands on a macro is moved up or down to its edge.
proc top_free_point {x y boxes halo} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      if {$y - $y0 < $y1 - $y} {
        set y [expr {$y0 - $halo - 1.0}]
      } else {
        set y [expr {$y1 + $halo + 1.0}]
      }
    }
  }
  return [list $x $y]
}

proc top_clock_buffer {block name master_name point input_net} {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $output
}

# ------------------------------------------------------------------------------
# Partitions, spine and macros
# ------------------------------------------------------------------------------

set macro_boxes {}
set column_x    [dict create]
set spine_ly    -1e9
set spine_uy     1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [top_um [$box xMin]] [top_um [$box yMin]] [top_um [$box xMax]] [top_um [$box yMax]]]
  if {[$master getName] ne "msch_chan"} continue
  regexp {^u_chan(\d)$} [$inst getName] -> channel
  lassign [top_centre [[$inst findITerm clk_core] getBBox]] pin_x pin_y
  dict lappend column_x [expr {$channel % 4}] $pin_x
  if {$channel < 4} {
    set spine_uy [expr {min($spine_uy, [top_um [$box yMin]])}]
  } else {
    set spine_ly [expr {max($spine_ly, [top_um [$box yMax]])}]
  }
}
set spine_y [expr {($spine_ly + $spine_uy) / 2.0}]

# Both partitions of a column have their clock pin at the same x.
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $column_x $column] north south
  if {abs($north - $south) > 0.5} {
    utl::error FLW 744 "top clock trunk: column $column clock pins at x $north and $south"
  }
  dict set column_x $column $north
}

# ------------------------------------------------------------------------------
# Register tree on SLVT
# ------------------------------------------------------------------------------

# The tree builder's LVT tree came 22.6 ps after its target at SS with no
# delay left to take out (run top_grt_4), and from SS to FF it shrank by a
# factor of 1.67 against 1.39 for the trunk and the partition's SLVT tree, so
# its registers were late at SS and early at FF. Every buffer and clock gate
# below the port moves to its SLVT twin, which on that tree's placement gave
# 408.7 ps at SS and 265.5 ps at FF against 481.0 and 287.8, and the balance
# below delays it back.
proc top_slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master_name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

set swapped  0
set visited  [dict create]
set frontier [list $port_net]
while {[llength $frontier]} {
  set net      [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|AND|OR|[A-Z]*MUX)} $master] || [dict exists $visited [$inst getName]]} continue
    dict set visited [$inst getName] 1
    if {[regexp {^(BUF|ICG)} $master]} {
      set twin [top_slvt_twin $master]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
utl::info FLW 766 "top clock trunk: $swapped tree buffers and clock gates moved to SLVT"

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The nets of the clk_core register tree, found from the port through
# buffers. Gated and divided branches are not followed.
proc top_free_tree_nets {port_net} {
  set tree_nets {}
  set frontier  [list $port_net]
  while {[llength $frontier]} {
    set net      [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
          lappend tree_nets $output
        }
      }
    }
  }
  return $tree_nets
}
set tree_nets [top_free_tree_nets $port_net]
if {[llength $tree_nets] == 0} {
  utl::error FLW 745 "top clock trunk: no nets on the clk_core register tree"
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk is an H-tree from a centre buffer on the spine's middle line,
# halfway between the clock pins of columns 0 and 3. The centre feeds a hub
# halfway between columns 0 and 1 and one halfway between columns 2 and 3,
# each hub feeds a tap on the middle line at the clock pin x of each of its
# columns, and each tap drives the column's two clock pins, about 72 um up
# and down on M7. Every pin is so the same wire length from the centre, and
# all east-west runs lie on the middle line, on tracks that global routing
# keeps for them (top_pre_grt.tcl). The feed from the port to the centre
# runs along the same line, with no segment longer than trunk_span, and
# every buffer stands in a gap between macros.
set port_point [top_centre [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]]
set core       [$block getCoreArea]
set root_point [list [expr {[top_um [$core xMin]] + 2.0}] [lindex $port_point 1]]

set centre_x [expr {([dict get $column_x 0] + [dict get $column_x 3]) / 2.0}]
set west_x   [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2.0}]
set east_x   [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2.0}]

# Free stretches of the middle line, between macros and their halo.
set line_gaps [list [list [top_um [$core xMin]] [top_um [$core xMax]]]]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$spine_y <= $y0 - $macro_halo || $spine_y >= $y1 + $macro_halo} continue
  set next {}
  foreach gap $line_gaps {
    lassign $gap g0 g1
    if {$x1 + $macro_halo <= $g0 || $x0 - $macro_halo >= $g1} {
      lappend next $gap
      continue
    }
    if {$x0 - $macro_halo > $g0} {
      lappend next [list $g0 [expr {$x0 - $macro_halo}]]
    }
    if {$x1 + $macro_halo < $g1} {
      lappend next [list [expr {$x1 + $macro_halo}] $g1]
    }
  }
  set line_gaps $next
}

# The free x nearest to x.
proc top_line_free {gaps x} {
  set best     $x
  set distance 1e9
  foreach gap $gaps {
    lassign $gap g0 g1
    set free [expr {min(max($x, $g0 + 1.0), $g1 - 1.0)}]
    if {abs($free - $x) < $distance} {
      set best     $free
      set distance [expr {abs($free - $x)}]
    }
  }
  return $best
}

# Buffer x positions from x_from to x_to on the middle line, spaced evenly
# where the gaps allow: at each step the free x nearest to an even share of
# what is left, within span.
proc top_line_steps {gaps x_from x_to span} {
  set steps {}
  set here  $x_from
  set sign  [expr {$x_to >= $x_from ? 1 : -1}]
  while {$sign * ($x_to - $here) > $span} {
    set count [expr {int(ceil($sign * ($x_to - $here) / $span))}]
    set ideal [expr {$here + ($x_to - $here) / $count}]
    set best  ""
    foreach gap $gaps {
      lassign $gap g0 g1
      set x [expr {min(max($ideal, $g0 + 1.0), $g1 - 1.0)}]
      if {$sign * ($x - $here) < 10.0 || $sign * ($x - $here) > $span} continue
      if {$best eq "" || abs($x - $ideal) < abs($best - $ideal)} {
        set best $x
      }
    }
    if {$best eq ""} {
      set best [top_line_free $gaps $ideal]
    }
    lappend steps $best
    set here $best
  }
  return $steps
}

# The port drives the register tree and the trunk's root buffer, both beside
# it, so that the port itself sees one short net.
set register_loads [$port_net getITerms]
set trunk_net [top_clock_buffer $block clk_trunk_root $trunk_cell $root_point $port_net]

# feed buffers along the middle line to the centre
set centre_x [top_line_free $line_gaps $centre_x]
set feeds [top_line_steps $line_gaps [lindex $root_point 0] $centre_x $trunk_span]
set step 0
foreach x $feeds {
  set trunk_net [top_clock_buffer $block clk_trunk_feed[incr step] $trunk_cell [list $x $spine_y] $trunk_net]
}
set centre_net [top_clock_buffer $block clk_trunk_centre $trunk_cell [list $centre_x $spine_y] $trunk_net]
set trunk_buffers [expr {$step + 2}]

# hubs and taps, the same on both halves
foreach {half half_x columns} [list west $west_x {0 1} east $east_x {2 3}] {
  set half_x   [top_line_free $line_gaps $half_x]
  set half_net [top_clock_buffer $block clk_trunk_$half $trunk_cell [list $half_x $spine_y] $centre_net]
  incr trunk_buffers
  foreach column $columns {
    set tap_x   [top_line_free $line_gaps [dict get $column_x $column]]
    set tap_net [top_clock_buffer $block clk_trunk_tap$column $trunk_cell [list $tap_x $spine_y] $half_net]
    incr trunk_buffers
    foreach channel [list $column [expr {$column + 4}]] {
      [[$block findInst u_chan$channel] findITerm clk_core] connect $tap_net
    }
  }
}
utl::info FLW 747 [format "top clock trunk: %d buffers, %d feed steps, centre at %.1f, hubs at %.1f and %.1f, gaps on the middle line %s" \
  $trunk_buffers [llength $feeds] $centre_x [top_line_free $line_gaps $west_x] [top_line_free $line_gaps $east_x] \
  [lmap gap $line_gaps {format %.0f-%.0f {*}$gap}]]

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The timer is brought up to date first, since the tree has just changed.
proc top_arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set pin   [lindex [get_pins $pin_name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

proc top_register_mean {clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    set total [expr {$total + [dict get $corners $corner]}]
  }
  return [expr {1e12 * $total / [dict size $pins]}]
}

# The partition's own insertion is its registers' mean clk_core arrival at
# each corner, written beside its Liberty view.
set insertions [dict create]
foreach {corner view} [list $slow_corner slow $fast_corner fast] {
  set insertion_file $::env(CHAN_ABSTRACT)/msch_chan_${view}_insertion.txt
  if {![file exists $insertion_file]} {
    utl::error FLW 748 "top clock trunk: no $insertion_file"
  }
  set handle [open $insertion_file]
  dict set insertions $corner [lindex [read $handle] 1]
  close $handle
}
set partition_insertion [dict get $insertions $slow_corner]

# Mean arrival at the top's own registers and at the partition pins (ps).
proc top_clock_means {corner} {
  sta::worst_slack_cmd max
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set total 0.0
  dict for {pin corners} $registers {
    set total [expr {$total + [dict get $corners $corner]}]
  }
  set register_mean [expr {1e12 * $total / [dict size $registers]}]
  set pin_total 0.0
  for {set channel 0} {$channel < 8} {incr channel} {
    set pin_total [expr {$pin_total + [top_arrival_ps u_chan$channel/clk_core $corner]}]
  }
  return [list $register_mean [expr {$pin_total / 8.0}]]
}

# The register tree shrinks more from SS to FF than the trunk and the
# partitions, so its offset is taken as the mean of both corners' offsets,
# which leaves it as far late at one corner as it is early at the other.
proc top_clock_offset {insertions} {
  estimate_parasitics -placement
  set offsets {}
  dict for {corner insertion} $insertions {
    lassign [top_clock_means $corner] register_mean pin_mean
    set offset [expr {$pin_mean + $insertion - $::route_lead - $register_mean}]
    utl::info FLW 749 [format "top clock trunk: %s registers %.1f ps, partition pins %.1f ps + %.1f ps, offset %.1f ps" \
      $corner $register_mean $pin_mean $insertion $offset]
    lappend offsets $offset
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# The tree builder balances the clock gates against the free branches only
# coarsely, and their registers came about 100 ps early. Each gate gets delay
# buffers in front of its clock pin for its own registers' difference, outer
# gates first, since a gate behind another moves with it.
proc top_gate_offsets {corner} {
  sta::worst_slack_cmd max
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set gate [top_gate_of [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend groups $gate [expr {1e12 * [dict get $corners $corner]}]
  }
  set free      [dict get $groups ""]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set offsets [dict create]
  dict for {gate values} $groups {
    if {$gate eq ""} continue
    dict set offsets $gate [expr {$free_mean - [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $offsets
}

proc top_delay_gate {block gate count {pin CLK}} {
  set clock_pin [[$block findInst $gate] findITerm $pin]
  set location  [top_centre [[$block findInst $gate] getBBox]]
  for {set k 0} {$k < $count} {incr k} {
    set index  [incr ::gate_delay_count]
    set output [top_clock_buffer $block clk_gate_delay$index $::delay_cell $location [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $output
  }
}

set ::gate_delay_count 0
set gate_step 25.0
foreach pass {outer all} {
  estimate_parasitics -placement
  set offsets [top_gate_offsets $slow_corner]
  set before  $::gate_delay_count
  dict for {gate offset} $offsets {
    set nested [expr {[top_gate_of [[[$block findInst $gate] findITerm CLK] getNet]] ne ""}]
    if {$pass eq "outer" && $nested} continue
    set count [expr {int(round($offset / $gate_step))}]
    if {$count > 0} {
      top_delay_gate $block $gate $count
    }
  }
  utl::info FLW 753 [format "top clock trunk: %s gates, %d delay buffers, largest offset before %.1f ps" \
    $pass [expr {$::gate_delay_count - $before}] [tcl::mathfunc::max 0 {*}[dict values $offsets]]]
}

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

# A few leaves far out in the spine strips came about 90 ps after the mean.
# Each leaf buffer whose registers are more than late_limit after the mean is
# fed instead from an earlier tree net, chosen as for the SRAMs below, by the
# arrival that takes the lateness out at its input.
set late_limit 25.0

proc top_tree_candidates {tree_nets corner} {
  set candidates {}
  foreach net $tree_nets {
    set driver [top_net_driver $net]
    if {$driver eq "NULL"} continue
    lappend candidates [list $net [top_centre [$driver getBBox]] \
      [top_arrival_ps [$driver getName]/Y $corner]]
  }
  return $candidates
}

proc top_nearest_arrival {candidates pin_x pin_y target} {
  set best       ""
  set best_error 1e9
  foreach reach {40.0 80.0 120.0 160.0 200.0} {
    foreach candidate $candidates {
      lassign $candidate net point arrival
      lassign $point x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
      if {abs($arrival - $target) < $best_error} {
        set best       $candidate
        set best_error [expr {abs($arrival - $target)}]
      }
    }
    if {$best_error <= 15.0} break
  }
  return $best
}

# Nets at and below a net, through buffers, which a leaf must not be fed
# from.
proc top_tree_below {net} {
  set below    [dict create [$net getName] 1]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach hop $frontier {
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $below [$output getName]]} {
          dict set below [$output getName] 1
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $below
}

# The buffer that drives a leaf net of the free tree, or an empty string
# for a trunk buffer or a gate.
proc top_leaf_buffer {block leaf} {
  set driver [top_net_driver [$block findNet $leaf]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [string match clk_* [$driver getName]]} {
    return ""
  }
  return $driver
}

proc top_leaf_means {corner} {
  sta::worst_slack_cmd max
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend sums [$net getName] [expr {1e12 * [dict get $corners $corner]}]
  }
  return [dict map {net values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

estimate_parasitics -placement
set register_mean [top_register_mean clk_core $slow_corner]
set candidates    [top_tree_candidates $tree_nets $slow_corner]
set free_nets [dict create]
foreach net $tree_nets {
  dict set free_nets [$net getName] 1
}

# Gated leaves are left alone, since feeding them from the free tree would
# bypass their gate.
set moved 0
dict for {leaf mean} [top_leaf_means $slow_corner] {
  set lateness [expr {$mean - $register_mean}]
  if {$lateness <= $late_limit || ![dict exists $free_nets $leaf]} continue
  set driver [top_leaf_buffer $block $leaf]
  if {$driver eq ""} continue
  set input  [$driver findITerm A]
  if {![dict exists $free_nets [[$input getNet] getName]]} continue
  set target [expr {[top_arrival_ps [$driver getName]/A $slow_corner] - $lateness}]
  lassign [top_centre [$driver getBBox]] x y
  set below [top_tree_below [$block findNet $leaf]]
  set usable [lmap candidate $candidates {
    if {[dict exists $below [[lindex $candidate 0] getName]]} continue
    set candidate
  }]
  lassign [top_nearest_arrival $usable $x $y $target] net point arrival
  if {$net eq "" || $net eq [$input getNet]} {
    utl::info FLW 757 [format "top clock trunk: leaf %s %.1f ps late, no earlier net found" $leaf $lateness]
    continue
  }
  $input disconnect
  $input connect $net
  incr moved
}
estimate_parasitics -placement
utl::info FLW 756 [format "top clock trunk: %d late leaves fed earlier, latest leaf now %.1f ps after the mean" \
  $moved [expr {[tcl::mathfunc::max {*}[dict values [top_leaf_means $slow_corner]]] - [top_register_mean clk_core $slow_corner]}]]

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------

# A leaf whose registers come more than early_limit before the mean gets
# delay buffers in front of its leaf buffer, so that it stays inside the
# window on the early side as well.
set early_limit 30.0
set early_step  25.0
set register_mean [top_register_mean clk_core $slow_corner]
set delayed 0
dict for {leaf mean} [top_leaf_means $slow_corner] {
  set earliness [expr {$register_mean - $mean}]
  if {$earliness <= $early_limit || ![dict exists $free_nets $leaf]} continue
  set driver [top_leaf_buffer $block $leaf]
  if {$driver eq ""} continue
  set count [expr {max(1, int(round(($earliness - $early_limit / 2.0) / $early_step)))}]
  top_delay_gate $block [$driver getName] $count A
  incr delayed
}
estimate_parasitics -placement
set leaf_means [dict values [top_leaf_means $slow_corner]]
utl::info FLW 760 [format "top clock trunk: %d early leaves delayed, leaf means now %.1f to %.1f ps about %.1f ps" \
  $delayed [tcl::mathfunc::min {*}$leaf_means] [tcl::mathfunc::max {*}$leaf_means] [top_register_mean clk_core $slow_corner]]

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer beside its clock pin, fed from the tree net whose
# arrival is nearest to sram_lead before the registers' mean, less the delay
# from that net to the SRAM. The search starts within 40 um of the pin and
# widens while no net comes within 15 ps. The delay is first taken as 25 ps,
# then measured, and the choice made again.
set sram_driver [dict create]
set sram_delay  [dict create]
foreach name $::top_sram_clocks {
  dict set sram_delay $name 25.0
}
foreach pass {first second} {
  estimate_parasitics -placement
  set register_mean [top_register_mean clk_core $slow_corner]
  set candidates    [top_tree_candidates $tree_nets $slow_corner]
  foreach name $::top_sram_clocks {
    set iterm  [[$block findInst $name] findITerm clk]
    set buffer clk_sram[lsearch $::top_sram_clocks $name]
    lassign [top_centre [$iterm getBBox]] pin_x pin_y
    set target [expr {$register_mean - $sram_lead - [dict get $sram_delay $name]}]
    lassign [top_nearest_arrival $candidates $pin_x $pin_y $target] net point arrival
    if {$pass eq "first"} {
      $iterm connect [top_clock_buffer $block $buffer $sram_cell [list [expr {$pin_x - 2.0}] $pin_y] $net]
    } else {
      set input [[$block findInst $buffer] findITerm A]
      $input disconnect
      $input connect $net
    }
    dict set sram_driver $name $net
    utl::info FLW 746 [format "top clock trunk: %s pass, %s clock from %s, %.1f ps at its driver against %.1f ps" \
      $pass $name [$net getName] $arrival $target]
  }
  estimate_parasitics -placement
  foreach name $::top_sram_clocks {
    set driver [top_net_driver [dict get $sram_driver $name]]
    dict set sram_delay $name [expr {[top_arrival_ps $name/clk $slow_corner] - [top_arrival_ps [$driver getName]/Y $slow_corner]}]
  }
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# A positive offset means the top's registers are early. Delay buffers then
# go between the port and the register tree. One buffer is added first to
# measure its delay. The trunk itself is never delayed, so a negative offset
# is only reported.
proc top_delay_before {block port_net loads location index} {
  set output [top_clock_buffer $block clk_delay$index $::delay_cell $location $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return [list [[$block findInst clk_delay$index] findITerm A]]
}

set offset      [top_clock_offset $insertions]
set loads       $register_loads
set delay_count 0
set location    [list [expr {[lindex $root_point 0] + 2.0}] [expr {[lindex $root_point 1] - 3.0}]]
if {$offset > 10.0} {
  set loads    [top_delay_before $block $port_net $loads $location [incr delay_count]]
  set previous $offset
  set offset   [top_clock_offset $insertions]
  set step     [expr {max($previous - $offset, 5.0)}]
  set needed   [expr {int(floor($offset / $step))}]
  utl::info FLW 750 [format "top clock trunk: one delay buffer moves %.1f ps, %d more" $step $needed]
  for {set count 0} {$count < $needed} {incr count} {
    set loads [top_delay_before $block $port_net $loads $location [incr delay_count]]
  }
  set offset [top_clock_offset $insertions]
  while {$offset > $step / 2.0 && $delay_count < 60} {
    set loads  [top_delay_before $block $port_net $loads $location [incr delay_count]]
    set offset [top_clock_offset $insertions]
  }
} elseif {$offset < -10.0} {
  utl::warn FLW 758 [format "top clock trunk: the top's registers are %.1f ps after the partitions' mean" [expr {-$offset}]]
}
utl::info FLW 751 [format "top clock trunk: %d delay buffers, final offset %.1f ps" $delay_count $offset]

# ------------------------------------------------------------------------------
# Column branches
# ------------------------------------------------------------------------------

# The tree builder's deepest branch points on the east side stood at about
# x 397 um in run signoff_3, and 31 leaves at x 520 to 530 um, which clock
# the up-bus merge registers of column 3 (top_spine_place.tcl), hung on
# leaves and level-5 buffers there through nets of about 130 um. The tree
# step left the latest sink at 683.3 ps against a window ending at 475.1 ps
# at SS, and on the global routes the trim left the latest registers 207 ps
# after the partitions' mean. The late-leaf step above cannot mend such a
# leaf, since it judges a net by the arrival at its driver, 130 um away. A
# free leaf still more than late_limit after the mean is therefore fed from
# a branch buffer of its own column, one for each side of the middle line,
# fed from the column's trunk tap, which is earlier than any register. Delay
# buffers in front of each branch bring its leaves back to the mean. This
# runs after the balance, which delays the register tree but not the trunk.
#
# The branch buffer and its delay buffers stand beside the tap, 3 um to the
# branch's side of the middle line, and the branch buffer drives the wire to
# its leaves. The tap's net, which also drives the column's two partition
# clock pins, so gains one short stub: a branch buffer at its leaves' centre
# would hang that whole wire on the tap's net and make the column's pins
# later than the other columns' (the plan's trunk budgets: at most 300 ps
# from the port, and 15 ps between pins).
set branch_cell  BUFx12f_ASAP7_75t_SL
set branch_leaves [dict create]
set register_mean [top_register_mean clk_core $slow_corner]
dict for {leaf mean} [top_leaf_means $slow_corner] {
  if {$mean - $register_mean <= $late_limit || ![dict exists $free_nets $leaf]} continue
  set driver [top_leaf_buffer $block $leaf]
  if {$driver eq ""} continue
  lassign [top_centre [$driver getBBox]] x y
  set column  0
  set nearest 1e9
  dict for {candidate tap_x} $column_x {
    if {abs($tap_x - $x) < $nearest} {
      set column  $candidate
      set nearest [expr {abs($tap_x - $x)}]
    }
  }
  set side [expr {$y >= $spine_y ? "n" : "s"}]
  dict lappend branch_leaves $column$side $driver
}
set branch_delays 0
dict for {branch drivers} $branch_leaves {
  set column [string index $branch 0]
  set tap    [$block findInst clk_trunk_tap$column]
  lassign [top_centre [$tap getBBox]] tap_x tap_y
  set offset [expr {[string index $branch 1] eq "n" ? 3.0 : -3.0}]
  set point  [top_free_point $tap_x [expr {$tap_y + $offset}] $macro_boxes $macro_halo]
  set tap_net    [[$tap findITerm Y] getNet]
  set branch_net [top_clock_buffer $block clk_branch$branch $branch_cell $point $tap_net]
  foreach driver $drivers {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $branch_net
  }
}
proc top_branch_lateness {block branch corner} {
  estimate_parasitics -placement
  set means [top_leaf_means $corner]
  set values {}
  foreach iterm [[[[$block findInst clk_branch$branch] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [[[$iterm getInst] findITerm Y] getNet]
    if {$leaf ne "NULL" && [dict exists $means [$leaf getName]]} {
      lappend values [dict get $means [$leaf getName]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [top_register_mean clk_core $corner]}]
}
set branch_text {}
dict for {branch drivers} $branch_leaves {
  set lateness [top_branch_lateness $block $branch $slow_corner]
  set before   $lateness
  set count    [expr {int(round(-$lateness / $early_step))}]
  if {$count > 0} {
    top_delay_gate $block clk_branch$branch $count A
    set lateness [top_branch_lateness $block $branch $slow_corner]
    while {$lateness < -$early_step / 2.0 && $count < 20} {
      top_delay_gate $block clk_branch$branch 1 A
      incr count
      set lateness [top_branch_lateness $block $branch $slow_corner]
    }
  }
  incr branch_delays [expr {max($count, 0)}]
  lappend branch_text [format "%s %d leaves %.1f to %.1f ps" $branch [llength $drivers] $before $lateness]
}
utl::info FLW 769 [format "top clock trunk: %d column branches from the trunk taps, %d delay buffers; leaves' mean against the registers' %s" \
  [dict size $branch_leaves] $branch_delays [join $branch_text ", "]]

# ------------------------------------------------------------------------------
# clk_reg against clk_core
# ------------------------------------------------------------------------------

# The clk_reg divider's clock gate and bypass mux hang on a leaf of the
# register tree, and the clk_reg registers come after them and their own
# small tree, so later than the clk_core registers. The gate's clock pin
# moves to the tree net near it (within reg_reach) whose arrival takes that
# difference out, and delay buffers in front of it take out what is left if
# the registers come early. A longer move stretched the gate's clock net
# and broke the clock slew limit. The difference is taken against the middle
# of the clk_core registers that exchange data with the clk_reg registers,
# not against the mean of every clk_core register, because the crossing skew
# is judged on those pairs and the register tree spreads by about 100 ps.
set reg_gate  [[sta::sta_to_db_pin [lindex [get_pins -hierarchical *clk_top*u_clk_gate*u_icg/CLK] 0]] getInst]
set reg_clock [$reg_gate findITerm CLK]
set reg_reach 40.0
set reg_step  25.0

# The clk_reg registers' arrivals are read at their clock pins. The latency
# records of the generated clock came out about 135 ps early here against
# a separate timing session. A pin's arrival counts from time 0, and clk_reg
# rises one clk_core period later, so that edge is taken off.
proc top_reg_mean {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set edge  [sta::time_sta_ui [[sta::find_clock clk_reg] time rise]]
  set total 0.0
  set pins  [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_reg]]
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins [get_full_name $pin]] arrival_max_rise] - $edge}]
  }
  return [expr {$total / [llength $pins]}]
}

proc top_reg_difference {partners corner} {
  set mean [top_reg_mean]
  lassign [top_reg_partner_span $partners $corner] low high
  return [expr {$mean - ($low + $high) / 2.0}]
}

set reg_partners [top_reg_partners]

# Only nets of the free register tree qualify. Run top_grt_8 took a net
# behind the host egress clock gate, which would have stopped clk_reg
# whenever that gate was off.
set difference [top_reg_difference $reg_partners $slow_corner]
set before     $difference
if {$difference > $reg_step / 2.0} {
  set target [expr {[top_arrival_ps [$reg_gate getName]/CLK $slow_corner] - $difference}]
  lassign [top_centre [$reg_gate getBBox]] gate_x gate_y
  set best_net   ""
  set best_error 1e9
  set free_now   [dict create]
  foreach net [top_free_tree_nets $port_net] {
    dict set free_now [$net getName] 1
  }
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clk_(trunk|sram)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![dict exists $free_now [$net getName]]} continue
    lassign [top_centre [$inst getBBox]] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reg_reach} continue
    set times [::clock_arrival::at_vertex [lindex [[lindex [get_pins [$inst getName]/Y] 0] vertices] 0] rise]
    if {![dict exists $times clk_core $slow_corner]} continue
    set error [expr {abs(1e12 * [dict get $times clk_core $slow_corner] - $target)}]
    if {$error < $best_error} {
      set best_net   $net
      set best_error $error
    }
  }
  if {$best_net ne ""} {
    $reg_clock disconnect
    $reg_clock connect $best_net
  }
  set difference [top_reg_difference $reg_partners $slow_corner]
}

# Where no free tree net near the gate comes early enough, the gate gets a
# feed of its own: a buffer beside the trunk's root on the port net, whose
# output runs to the gate, with delay buffers in front of the gate for what
# is left. In run top_grt_9 the gate stood 85 um north of the clock port,
# and the best free net within reach left the clk_reg registers 157 ps late.
set fed 0
if {$difference > $reg_step / 2.0} {
  set feed_point [list [expr {[lindex $root_point 0] + 4.0}] [expr {[lindex $root_point 1] + 3.0}]]
  set feed_net   [top_clock_buffer $block clk_reg_feed $trunk_cell $feed_point $port_net]
  $reg_clock disconnect
  $reg_clock connect $feed_net
  set fed 1
  set difference [top_reg_difference $reg_partners $slow_corner]
}
# A delay buffer gave about 22 ps here, not the 25 of the first count (run
# top_grt_10: 11 buffers left the registers 32.4 ps early), so buffers are
# then added one at a time while the registers stay early by more than half
# a step.
set count [expr {int(round(-$difference / $reg_step))}]
if {$count > 0} {
  top_delay_gate $block [$reg_gate getName] $count
  set difference [top_reg_difference $reg_partners $slow_corner]
  while {$difference < -$reg_step / 2.0 && $count < 40} {
    top_delay_gate $block [$reg_gate getName] 1
    incr count
    set difference [top_reg_difference $reg_partners $slow_corner]
  }
}
source [file join [file dirname [info script]] msch_divider_flops.tcl]
check_divider_clocks $block
utl::info FLW 752 [format "top clock trunk: clk_reg registers were %.1f ps after the middle of their %d clk_core partners, now %.1f ps, clock gate on %s%s, %d delay buffers" \
  $before [llength $reg_partners] $difference [[$reg_clock getNet] getName] [expr {$fed ? " (own feed from the port)" : ""}] [expr {max($count, 0)}]]
set reg_mean [top_reg_mean]
lassign [top_reg_partner_span $reg_partners $slow_corner] partner_low partner_high
utl::info FLW 768 [format "top clock trunk: clk_reg registers %.1f ps, partners %.1f to %.1f ps, largest pair skew %.1f ps" \
  $reg_mean $partner_low $partner_high [expr {max($reg_mean - $partner_low, $partner_high - $reg_mean)}]]

# ------------------------------------------------------------------------------
# SRAM trim
# ------------------------------------------------------------------------------

# The nearest tree net leaves some SRAMs up to 35 ps from their target. Each
# SRAM that is early by more than half a step gets delay buffers in front of
# its own clock buffer.
estimate_parasitics -placement
set sram_target [expr {[top_register_mean clk_core $slow_corner] - $sram_lead}]
set trimmed 0
foreach name $::top_sram_clocks {
  set buffer clk_sram[lsearch $::top_sram_clocks $name]
  set count  [expr {int(round(($sram_target - [top_arrival_ps $name/clk $slow_corner]) / $early_step))}]
  if {$count > 0} {
    top_delay_gate $block $buffer $count A
    incr trimmed $count
  }
}
estimate_parasitics -placement
set sram_arrivals [lmap name $::top_sram_clocks {top_arrival_ps $name/clk $slow_corner}]
utl::info FLW 761 [format "top clock trunk: %d SRAM delay buffers, SRAM clocks %.1f to %.1f ps against %.1f ps" \
  $trimmed [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $sram_target]

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

# The partitions' registers span from the earliest pin plus the early edge of
# the partition's window to the latest pin plus its late edge. Every sink of
# the top must lie within that span, widened by window_margin.
proc top_window_report {corner partition_insertion partition_window window_margin} {
  set pins {}
  for {set channel 0} {$channel < 8} {incr channel} {
    lappend pins [top_arrival_ps u_chan$channel/clk_core $corner]
  }
  set pins [lsort -real $pins]
  set early [expr {[lindex $pins 0] + $partition_insertion - $::route_lead - $partition_window / 2.0 - $window_margin}]
  set late  [expr {[lindex $pins end] + $partition_insertion - $::route_lead + $partition_window / 2.0 + $window_margin}]
  set sinks {}
  dict for {clock pins_of_clock} [dict get [::clock_arrival::latencies [::clock_arrival::macros]]] {
    if {$clock ni {clk_core clk_reg}} continue
    dict for {pin corners} $pins_of_clock {
      lappend sinks [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  foreach name $::top_sram_clocks {
    lappend sinks [top_arrival_ps $name/clk $corner]
  }
  set outside 0
  foreach arrival $sinks {
    if {$arrival < $early || $arrival > $late} {
      incr outside
    }
  }
  set sinks [lsort -real $sinks]
  utl::info FLW 759 [format "top clock trunk: pins %.1f to %.1f ps, window %.1f to %.1f ps, top sinks %.1f to %.1f ps, %d of %d outside" \
    [lindex $pins 0] [lindex $pins end] $early $late [lindex $sinks 0] [lindex $sinks end] $outside [llength $sinks]]
}

estimate_parasitics -placement
top_window_report $slow_corner $partition_insertion $partition_window $window_margin

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach name $::top_sram_clocks {
  utl::info FLW 754 [format "top clock trunk: %s clock %.1f ps, registers %.1f ps" $name \
    [top_arrival_ps $name/clk $slow_corner] [top_register_mean clk_core $slow_corner]]
}
foreach inst [$block getInsts] {
  if {[string match clk_trunk* [$inst getName]]} {
    lassign [top_centre [$inst getBBox]] x y
    utl::info FLW 755 [format "top clock trunk: %-18s at %6.1f %6.1f, output %.1f ps" \
      [$inst getName] $x $y [top_arrival_ps [$inst getName]/Y $slow_corner]]
  }
}

unset_case_analysis [get_ports test_mode]
