# ==============================================================================
# top_clock_trim.tcl : register tree trimmed on its global routes
# ==============================================================================

# Run from the project root with TOP_ODB (read and written in place),
# CHAN_ABSTRACT and the routing layers set, between global route and its
# repairs. The tree step balances on placement estimates, and in run
# top_grt_4 a dozen branch nets were routed two to three times their
# estimated length, which put their registers up to 110 ps late. Here each
# branch is measured on its routes at both corners and moved back, and the
# changed nets are routed incrementally. Only a session that reads the
# database times the trunk on its guides, so this one is separate from the
# global route's.

set platform /opt/orfs/flow/platforms/asap7
source [file join [file dirname [info script]] top_clock_nets.tcl]
set corners  {slow fast}

define_corners {*}$corners
foreach corner $corners lib_tag {SS FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${lib_tag}_nldm_2*.lib*] {
      if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
        continue
      }
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(CHAN_ABSTRACT)/msch_chan_$corner.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# Functional mode, as the clock report reads it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/yuma_msch_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# The trunk's rule of double width is not given yet, and the estimate would
# halve its wires' resistance.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 815 "top clock trim: [$net getName] has a non-default rule before detailed routing"
  }
}

set ::trim_cell  BUFx4_ASAP7_75t_SL
set trim_step    18.0
set late_limit   20.0
set early_limit  25.0
set leaf_bound   30.0
set leaf_aim     10.0
set window       38.0
set sram_lead    15.0
set trim_reaches {25.0 50.0}

set ::trim_insertions [dict create]
foreach corner $corners {
  set handle [open $::env(CHAN_ABSTRACT)/msch_chan_${corner}_insertion.txt]
  dict set ::trim_insertions $corner [lindex [read $handle] 1]
  close $handle
}

# ------------------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------------------

# The partitions' mean register arrival at each corner (ps): the pins' mean
# plus the partition's own insertion.
proc trim_partition_means {} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {corner insertion} $::trim_insertions {
    set total 0.0
    for {set channel 0} {$channel < 8} {incr channel} {
      set pin   [lindex [get_pins u_chan$channel/clk_core] 0]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set total [expr {$total + 1e12 * [dict get $times clk_core $corner]}]
    }
    dict set means $corner [expr {$total / 8.0 + $insertion}]
  }
  return $means
}

# A pin's clk_core arrival against the partitions' mean, averaged over both
# corners (ps, positive when late).
proc trim_error {corners_of_pin means} {
  set total 0.0
  dict for {corner mean} $means {
    set total [expr {$total + 1e12 * [dict get $corners_of_pin $corner] - $mean}]
  }
  return [expr {$total / [dict size $means]}]
}

# A pin's arrival against the partitions' mean at each corner (ps).
proc trim_pin_errors {pin_name means} {
  set pin   [lindex [get_pins $pin_name] 0]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
  return [lmap {corner mean} $means {expr {1e12 * [dict get $times $corner] - $mean}}]
}

proc trim_pin_error {pin_name means} {
  set pin   [lindex [get_pins $pin_name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [trim_error [dict get $times clk_core] $means]
}

# Errors of every clk_core register, and their mean at each corner.
proc trim_registers {means} {
  sta::worst_slack_cmd max
  set registers {}
  set ::trim_corner_errors [dict map {corner mean} $means {expr 0.0}]
  dict for {pin corners_of_pin} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    lappend registers [trim_error $corners_of_pin $means]
    dict for {corner mean} $means {
      dict set ::trim_corner_errors $corner [expr {[dict get $::trim_corner_errors $corner] + 1e12 * [dict get $corners_of_pin $corner] - $mean}]
    }
  }
  set ::trim_corner_errors [dict map {corner total} $::trim_corner_errors {expr {$total / [llength $registers]}}]
  return $registers
}

proc trim_report {stage means} {
  set registers [trim_registers $means]
  set srams [lmap name [trim_srams] {trim_pin_error $name/clk $means}]
  set average [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set late [llength [lmap error $registers {if {$error <= 30.0} continue; set error}]]
  utl::info FLW 810 [format "top clock trim: %s, registers %.1f to %.1f ps about %.1f ps from the partitions' mean (%s), %d over 30 ps, SRAMs %.1f to %.1f ps" \
    $stage [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $average \
    [join [dict values [dict map {corner error} $::trim_corner_errors {format "%s %.1f" $corner $error}]] ", "] \
    $late [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  return $average
}

proc trim_srams {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc trim_buffer {location input_net} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clk_trim_delay$index] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trim_cell] clk_trim_delay$index]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_trim_delay${index}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $output
}

# count delay buffers in front of a pin, beside its instance
proc trim_delay_pin {iterm count} {
  set location [top_centre [[$iterm getInst] getBBox]]
  for {set k 0} {$k < $count} {incr k} {
    set output [trim_buffer $location [$iterm getNet]]
    $iterm disconnect
    $iterm connect $output
  }
}

# The delay buffers directly in front of a pin, nearest first: buffers that
# the tree step or this script added, each driving nothing but the next. A
# buffer fed from a net that may not change (the trunk, whose taps feed the
# column branches' delay chains) ends the chain, since taking it out would
# join the pin to that net, which odb refuses (ODB-0373).
proc trim_delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [top_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^clk_(gate|trim)_delay} [$driver getName]]} break
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [$input isDoNotTouch]} break
    lappend chain $driver
    set net $input
  }
  return $chain
}

# Takes out up to count delay buffers in front of a pin; returns how many.
proc trim_undelay_pin {iterm count} {
  set removed 0
  foreach buffer [trim_delay_chain $iterm] {
    if {$removed == $count} break
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# The tree nets that a pin may be fed from, by domain (clock gate, or an
# empty string for the free tree), with their driver's place and error: nets
# driven by a buffer or a gate of the tree, apart from the trunk, the SRAM
# feeds, the clk_reg gate's feed and the delay chains.
proc trim_candidates {means} {
  sta::worst_slack_cmd max
  set candidates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master] || [regexp {^clk_(trunk|sram|gate_delay|trim_delay|delay|reg_feed)} [$inst getName]]} continue
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set net    [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pin   [lindex [get_pins [$inst getName]/$output] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core]} continue
    dict lappend candidates [top_gate_of $net] [list $net [top_centre [$inst getBBox]] [trim_error [dict get $times clk_core] $means]]
  }
  return $candidates
}

proc trim_domain {candidates domain} {
  if {[dict exists $candidates $domain]} {
    return [dict get $candidates $domain]
  }
  return {}
}

# The candidate nearest in error to target within the smallest reach that
# gives one within 8 ps, apart from the nets in skip. A first try fed 318
# leaves and funnelled 93 of them onto one early net, whose registers then
# came 300 ps late, so each net takes at most trim_loads new loads.
set ::trim_loads     2
set ::trim_new_loads [dict create]

proc trim_nearest {candidates location target skip reaches} {
  lassign $location x y
  set best       ""
  set best_error 1e9
  foreach reach $reaches {
    foreach candidate $candidates {
      lassign $candidate net point error
      lassign $point cx cy
      if {[lsearch -exact $skip [$net getName]] >= 0 || abs($cx - $x) + abs($cy - $y) > $reach} continue
      if {[dict exists $::trim_new_loads [$net getName]] && [dict get $::trim_new_loads [$net getName]] >= $::trim_loads} continue
      if {abs($error - $target) < $best_error} {
        set best       $candidate
        set best_error [expr {abs($error - $target)}]
      }
    }
    if {$best_error <= 8.0} break
  }
  return $best
}

# Moves a pin that is late by lateness earlier: first by taking delay
# buffers out in front of it, then by feeding it from an earlier net of its
# domain. Returns a word for the report.
proc trim_earlier {iterm lateness step candidates means reaches} {
  set count   [expr {int(round($lateness / $step))}]
  set removed [trim_undelay_pin $iterm $count]
  if {$removed > 0} {
    return removed
  }
  set inst   [$iterm getInst]
  set input  [$iterm getNet]
  set target [expr {[trim_pin_error [$inst getName]/[[$iterm getMTerm] getName] $means] - $lateness}]
  set skip   [list [$input getName]]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend skip [[$output getNet] getName]
    }
  }
  set best [trim_nearest $candidates [top_centre [$inst getBBox]] $target $skip $reaches]
  if {$best eq ""} {
    return kept
  }
  lassign $best net point error
  if {$error > $target + $lateness / 2.0} {
    return kept
  }
  $iterm disconnect
  $iterm connect $net
  dict incr ::trim_new_loads [$net getName]
  return fed
}

proc trim_route_start {} {
  global_route -start_incremental
}

proc trim_route_end {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Whole tree
# ------------------------------------------------------------------------------

# The tree step balanced the registers with delay buffers between the port
# and the register tree (clk_delay*). Their number is set again for the
# registers' mean on the routes.
estimate_parasitics -global_routing
set means   [trim_partition_means]
set average [trim_report "before trim" $means]

set port_net [[$block findBTerm clk_core] getNet]
set chain {}
set net $port_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clk_delay* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
set tree_loads [lmap iterm [$net getITerms] {
  if {![$iterm isInputSignal] || [string match clk_trunk* [[$iterm getInst] getName]]} continue
  set iterm
}]

trim_route_start
set count [expr {int(round(abs($average) / $trim_step))}]
if {$average > $trim_step / 2.0 && [llength $chain] > 0} {
  set count [expr {min($count, [llength $chain])}]
  for {set k 0} {$k < $count} {incr k} {
    set last   [lindex $chain end]
    set chain  [lrange $chain 0 end-1]
    set input  [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
  }
  utl::info FLW 811 "top clock trim: $count delay buffers taken out in front of the register tree"
} elseif {$average < -$trim_step / 2.0} {
  set location [top_centre [[expr {[llength $chain] ? [lindex $chain end] : [[lindex $tree_loads 0] getInst]}] getBBox]]
  for {set k 0} {$k < $count} {incr k} {
    set output [trim_buffer $location [[lindex $tree_loads 0] getNet]]
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $output
    }
  }
  utl::info FLW 811 "top clock trim: $count delay buffers added in front of the register tree"
}
trim_route_end
set average [trim_report "whole tree" $means]

# ------------------------------------------------------------------------------
# Subtrees
# ------------------------------------------------------------------------------

# Every buffer and clock gate of the tree heads the registers and SRAMs below
# it. Heads are taken from the root down, and the first one whose sinks are
# late or early on average over both corners is moved, so that one edit
# serves a whole late branch. Nothing below a moved head is moved in the same
# round. The tree shrinks more than the partitions from SS to FF, so a leaf
# head is also moved when its sinks lie more than leaf_bound from the
# partitions' mean at one corner, towards leaf_aim there and never past
# leaf_bound at the other. Moving a head on that test higher up the tree
# shifted all 9,630 registers and left them worse. The SRAMs count sram_lead
# early, for their inputs' hold.
proc trim_head_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The heads above a pin's net, from the pin up, past the delay chains.
proc trim_heads_above {net} {
  set heads {}
  while {$net ne "NULL"} {
    set driver [top_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] || [string match clk_trunk* [$driver getName]]} break
    if {![regexp {^clk_(gate_delay|trim_delay|delay)} [$driver getName]]} {
      lappend heads $driver
    }
    set net [[trim_head_pin $driver] getNet]
  }
  return $heads
}

# {head {error_sums count depth parent leaf lows highs}} over the clk_core
# registers and SRAMs, with one error sum, earliest and latest error for each
# corner. A leaf head drives sinks itself.
proc trim_heads {means sram_lead} {
  sta::worst_slack_cmd max
  set sinks {}
  dict for {pin corners_of_pin} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    lappend sinks [list [[sta::sta_to_db_pin $pin] getNet] \
      [lmap {corner mean} $means {expr {1e12 * [dict get $corners_of_pin $corner] - $mean}}]]
  }
  foreach name [trim_srams] {
    lappend sinks [list [[[[ord::get_db_block] findInst $name] findITerm clk] getNet] \
      [lmap error [trim_pin_errors $name/clk $means] {expr {$error + $sram_lead}}]]
  }
  set heads [dict create]
  foreach sink $sinks {
    lassign $sink net errors
    set depth  0
    set parent ""
    set above [trim_heads_above $net]
    foreach head [lreverse $above] {
      set name [$head getName]
      if {![dict exists $heads $name]} {
        dict set heads $name [list [lmap error $errors {expr 0.0}] 0 $depth $parent 0 $errors $errors]
      }
      lassign [dict get $heads $name] totals count - - leaf lows highs
      set totals [lmap total $totals error $errors {expr {$total + $error}}]
      set lows   [lmap low $lows error $errors {expr {min($low, $error)}}]
      set highs  [lmap high $highs error $errors {expr {max($high, $error)}}]
      set leaf   [expr {$leaf || $head eq [lindex $above 0]}]
      dict set heads $name [list $totals [expr {$count + 1}] $depth $parent $leaf $lows $highs]
      set parent $name
      incr depth
    }
  }
  return $heads
}

foreach round {1 2 3 4} {
  trim_route_start
  set heads      [trim_heads $means $sram_lead]
  set candidates [trim_candidates $means]
  set moved      [dict create]
  set changes    [dict create]
  set order      [lsort -integer -increasing -index 1 [lmap {name data} $heads {list $name [lindex $data 2]}]]
  foreach entry $order {
    set name [lindex $entry 0]
    lassign [dict get $heads $name] totals count depth parent leaf lows highs
    set below_moved 0
    for {set up $parent} {$up ne ""} {set up [lindex [dict get $heads $up] 3]} {
      if {[dict exists $moved $up]} {
        set below_moved 1
        break
      }
    }
    if {$below_moved} continue
    set errors   [lmap total $totals {expr {$total / $count}}]
    set average  [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    set latest   [tcl::mathfunc::max {*}$errors]
    set earliest [tcl::mathfunc::min {*}$errors]
    set pin      [trim_head_pin [$block findInst $name]]
    # A head fed from a net that may not change (a column branch on its
    # trunk tap) stays: any edit there would join or leave the trunk.
    if {[$pin getNet] ne "NULL" && [[$pin getNet] isDoNotTouch]} continue
    set shift    0.0
    if {$average > $late_limit} {
      set shift $average
    } elseif {$average < -$early_limit} {
      set shift $average
    } elseif {$leaf && $latest > $leaf_bound} {
      set shift [expr {min($latest - $leaf_aim, $earliest + $leaf_bound)}]
    } elseif {$leaf && $earliest < -$leaf_bound} {
      set shift [expr {max($earliest + $leaf_aim, $latest - $leaf_bound)}]
    }

    # No sink below the head may leave the window at either corner. A delayed
    # head whose own registers were early put the leaves behind it late.
    if {$shift > 0.0} {
      set shift [expr {min($shift, [tcl::mathfunc::min {*}[lmap low $lows {expr {$low + $window}}]])}]
    } elseif {$shift < 0.0} {
      set shift [expr {max($shift, [tcl::mathfunc::max {*}[lmap high $highs {expr {$high - $window}}]])}]
    }
    if {$shift > $trim_step / 2.0} {
      set result [trim_earlier $pin $shift $trim_step [trim_domain $candidates [top_gate_of [$pin getNet]]] $means $trim_reaches]
    } elseif {$shift < -$trim_step / 2.0} {
      set buffers [expr {int(round(-$shift / $trim_step))}]
      if {$buffers == 0} continue
      trim_delay_pin $pin $buffers
      set result delayed
    } else {
      continue
    }
    dict lappend changes $result [format "%s %s (%d)" $name [join [lmap error $errors {format %.0f $error}] /] $count]
    if {$result ne "kept"} {
      dict set moved $name 1
    }
  }
  trim_route_end
  utl::info FLW 812 "top clock trim: round $round, [dict map {result list} $changes {llength $list}]"
  foreach result {removed fed delayed} {
    if {[dict exists $changes $result]} {
      utl::info FLW 813 "top clock trim: round $round, $result [lrange [dict get $changes $result] 0 11]"
    }
  }
  trim_report "round $round" $means
}
trim_report "after trim" $means

# ------------------------------------------------------------------------------
# clk_reg against its partners
# ------------------------------------------------------------------------------

# The tree step balanced the clk_reg registers against the clk_core registers
# joined to them on placement estimates, and the rounds above moved those
# partners. The difference is read again on the routes, at each corner as the
# clk_reg registers' mean less the middle of the partners' span, and delay
# buffers in front of the divider's gate are taken out or added for its
# average over both corners.
proc trim_reg_differences {partners corners} {
  sta::worst_slack_cmd max
  set registers  [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_reg]
  set difference [dict create]
  foreach corner $corners {
    set total 0.0
    dict for {pin corners_of_pin} $registers {
      set total [expr {$total + 1e12 * [dict get $corners_of_pin $corner]}]
    }
    set mean [expr {$total / [dict size $registers]}]
    lassign [top_reg_partner_span $partners $corner] low high
    dict set difference $corner [list [expr {$mean - ($low + $high) / 2.0}] [expr {max($mean - $low, $high - $mean)}]]
  }
  return $difference
}

proc trim_reg_text {difference} {
  return [join [dict values [dict map {corner values} $difference {
    format "%s %.1f ps (pairs up to %.1f ps)" $corner {*}$values
  }]] ", "]
}

set reg_partners [top_reg_partners]
set reg_gate     [[sta::sta_to_db_pin [lindex [get_pins -hierarchical *clk_top*u_clk_gate*u_icg/CLK] 0]] getInst]
set reg_clock    [$reg_gate findITerm CLK]
set reg_before   [trim_reg_differences $reg_partners $corners]
set reg_average  [expr {[tcl::mathop::+ {*}[lmap values [dict values $reg_before] {lindex $values 0}]] / [llength $corners]}]
set reg_count    [expr {int(round(abs($reg_average) / $trim_step))}]
set reg_result   "kept"

trim_route_start
if {$reg_average > $trim_step / 2.0} {
  set removed [trim_undelay_pin $reg_clock $reg_count]
  set reg_result "$removed delay buffers taken out"
  if {$removed < $reg_count} {
    utl::warn FLW 817 [format "top clock trim: clk_reg registers %.1f ps late on average, only %d delay buffers to take out" \
      $reg_average $removed]
  }
} elseif {$reg_average < -$trim_step / 2.0} {
  trim_delay_pin $reg_clock $reg_count
  set reg_result "$reg_count delay buffers added"
}
trim_route_end

utl::info FLW 816 "top clock trim: clk_reg registers against the middle of their [llength $reg_partners] partners [trim_reg_text $reg_before], $reg_result"
utl::info FLW 816 "top clock trim: clk_reg registers now [trim_reg_text [trim_reg_differences $reg_partners $corners]]"

write_db $::env(TOP_ODB)
