# ==============================================================================
# msch_eco.tcl : last timing fixes on the routed partition
# ==============================================================================

# Run through the flow's make (target chan-eco) in two sessions, each with one
# corner loaded: with both, a divided clock takes the slow latency up to its
# divider at the fast corner too, and hold read 122 ps worse than sign-off.
# CHAN_ECO_PHASE slow makes the setup and slew fixes on CHAN_ECO_START, and
# fast checks hold and routes whatever changed. The fast session writes
# 6_1_fill.odb of the eco variant, from which the flow's final report and GDS
# steps run as usual. On the routed result and its own extraction, swap makes
# threshold swaps on the paths still under CHAN_ECO_SWAP_MARGIN at the slow
# corner, and swap_check reads hold at the fast corner and writes
# 6_1_fill.odb again (flow/chan.mk gives the reason).

# ------------------------------------------------------------------------------
# Libraries, database, constraints and parasitics
# ------------------------------------------------------------------------------

set phase $::env(CHAN_ECO_PHASE)
set corner_libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES swap SLOW_LIB_FILES swap_check FAST_LIB_FILES} $phase]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}

read_db [dict get [list slow $::env(CHAN_ECO_START) fast $::env(RESULTS_DIR)/6_0_eco_slow.odb \
  swap $::env(CHAN_ECO_START) swap_check $::env(RESULTS_DIR)/6_0_eco_swap.odb] $phase]
set block [ord::get_db_block]

# The functional SDC holds test_mode, so the divided clocks take the counter
# path alone, as sign-off times them.
set ::clock_tree_built 1
read_sdc $::env(CHAN_ROOT)/constraints/msch_chan_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The routed extraction for every net that it holds. The slow session adds
# the placement estimate for the nets that repair_design makes; the fast
# session, whose odb edits come before its repair, stopped with it on EST-0104
# (inconsistent parasitics state).
if {$phase eq "slow"} {
  estimate_parasitics -placement
}
read_spef $::env(CHAN_ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Setup and slew at the slow corner
# ------------------------------------------------------------------------------

# Setup is fixed by threshold swaps to SLVT. A swapped cell keeps its outline
# and pins, so the routing stands as it is.
proc eco_swap {inst} {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return 0
  }
  $inst swapMaster $twin
  puts "eco: [$inst getName] [$master getName] to $twin_name"
  return 1
}

# A net with many loads spread over tens of microns can read its far pins
# near the slew limit on the routed extraction while its driver's output
# slew stays under 30 ps. repair_design works from the placement estimate,
# which rates such wires far lower (run chan_clock_1: net3327, a BUFx24 into
# 88 loads over about 40 um, read 300 ps at SS here and 333 ps at FF in
# sign-off against 320 ps, while repair_design found 4 other pins). The
# loads over limit_ps, read on the routed extraction, get a buffer of their
# own at their centre, which the fast session places and routes.
proc eco_split_far_loads {limit_ps min_loads cell} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set split 0
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] < $min_loads} continue
    set far   {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $loads {
      if {[get_property $pin is_clock]} break
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit_ps} {
        lappend far $pin
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} continue
    set x [expr {$sum_x / [llength $far] / $micron}]
    set y [expr {$sum_y / [llength $far] / $micron}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $far -location [list $x $y] -buffer_name eco_split$split
    utl::info FLW 789 [format "eco: net %s, %d of %d loads over %.0f ps, buffer at %.1f %.1f" \
      [get_full_name $net] [llength $far] [llength $loads] $limit_ps $x $y]
    incr split
  }
  return $split
}

# Every data cell on each path under the margin (ps), from the launch
# register on, except the capture register and the hold buffers, whose delay
# the fast corner needs, swapped to SLVT in up to four rounds. Returns the
# number of cells swapped.
proc eco_setup_swaps {setup_margin} {
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
    if {![llength $ends]} {
      break
    }
    set before $swaps
    foreach end $ends {
      set pins [[$end path] pins]
      foreach pin [lrange $pins 1 end] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match hold* [$inst getName]]} {
          continue
        }
        incr swaps [eco_swap $inst]
        if {[string match */CLK [get_full_name $pin]]} {
          break
        }
      }
    }
    utl::info FLW 782 "eco: setup round $round, [llength $ends] endpoints under $setup_margin ps, [expr {$swaps - $before}] swaps"
    if {$swaps == $before} {
      break
    }
  }
  return $swaps
}

# ------------------------------------------------------------------------------
# Threshold swaps on the routed result
# ------------------------------------------------------------------------------

if {$phase eq "swap"} {
  set margin $::env(CHAN_ECO_SWAP_MARGIN)
  set swaps  [eco_setup_swaps $margin]
  utl::info FLW 774 "eco: $swaps cells swapped to SLVT on paths under $margin ps"
  report_worst_slack -max
  write_db $::env(RESULTS_DIR)/6_0_eco_swap.odb
  exit
}

# A swap speeds the cell at the fast corner too, so hold is read again there
# before the result becomes the ECO's database, in functional mode only; a
# swapped launch register also drives its scan path faster, and the shift
# mode's hold is left to sign-off.
if {$phase eq "swap_check"} {
  set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
  utl::info FLW 775 [format "eco: worst hold slack %.2f ps at the fast corner after the swaps" $hold_slack]
  if {$hold_slack < 0.0} {
    utl::error FLW 776 [format "eco: the swaps leave hold at %.2f ps at the fast corner" $hold_slack]
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

if {$phase eq "slow"} {
  # Far loads on the routed extraction, with the margin of repair_design
  # below (272 ps): sign-off's fast corner read 1.11 times this session's
  # slow figure on net3327.
  utl::info FLW 788 "eco: [eco_split_far_loads 272.0 8 BUFx6f_ASAP7_75t_R] nets split at their far loads"

  # Slew next: some pins cannot be brought under the limit by a swap, such
  # as the 95 loads of a net whose driver is SLVT already, which sign-off read
  # 20 ps over the limit in the rebuild from a clean checkout. repair_design
  # splits or sizes such nets, with a margin for the difference between the
  # flow's extraction and sign-off's, and the fast session routes what
  # changed. It runs ahead of the swaps, since after a swap by odb it stopped
  # on EST-0104 (inconsistent parasitics state).
  #
  # Both modes hold scan_en constant, and repair_design passes over a net
  # that a case analysis holds, while sign-off still checks its pins: the
  # scan_en branches read 314.8 ps at SS and 324.0 ps at FF against 320 ps in
  # the rebuild. The case is lifted for the repair alone. The margin also
  # covers the fast corner, which this session does not load: no pin over
  # 150 ps at SS read more than 1.05 times its SS slew at FF in the rebuild,
  # so 272 ps at SS stays under 290 ps at FF.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  set_case_analysis 0 [get_ports scan_en]

  set swaps [eco_setup_swaps 5.0]

  # The driver of each pin over its slew limit.
  tee -variable slew_report -quiet {report_check_types -max_slew -violators}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr swaps [eco_swap [$iterm getInst]]
      }
    }
  }

  utl::info FLW 783 "eco: $swaps cells swapped to SLVT"
  report_worst_slack -max
  report_check_types -max_slew -violators
  write_db $::env(RESULTS_DIR)/6_0_eco_slow.odb
  exit
}

# ------------------------------------------------------------------------------
# Hold at the fast corner
# ------------------------------------------------------------------------------

# Cells by name, kind and place. The kind is the master's name without its
# threshold suffix (footprint, msch_util.tcl), so a threshold swap keeps the
# cell's wires, while a resize keeps them only where the pins stand as before.
# An xp33 and an xp5 gate share the outline but not the pins: in run
# signoff_1 the slow session resized _36747_ from OAI22xp33 to OAI22xp5, a
# comparison of outlines alone kept its wires, and the net on its B2 pin was
# left open after the route (msch_route_check.py).
source $::env(CHAN_ROOT)/flow/scripts/msch_util.tcl
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set original [odb::dbDatabase_create]
odb::read_db $original $::env(CHAN_ECO_START)
set before [eco_cells [[$original getChip] getBlock]]

proc changed_nets {block before} {
  set nets {}
  dict for {name cell} [eco_cells $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set hold_slack [sta::worst_slack_cmd min]
set touched    [changed_nets $block $before]
utl::info FLW 784 "eco: worst hold slack $hold_slack at the fast corner, [dict size $touched] nets changed"

if {$hold_slack >= 0.0 && [dict size $touched] == 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ------------------------------------------------------------------------------
# Hold repair and the incremental route
# ------------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(CHAN_ROOT)/flow/scripts/msch_pre_grt.tcl

# The margin covers the shift mode, which this session does not load, and
# sign-off's extraction: with none, sign-off read -1.9 ps (functional) and
# -3.9 ps (shift) at the fast corner in the rebuild from a clean checkout.
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
report_check_types -max_slew -violators

# The router can stop on a pin of an untouched net that has no access point
# beside the existing wires (DRT-1231). The make target then runs this
# session again with those pins in CHAN_ECO_PINS, whose nets lose their
# wires as well.
set touched [changed_nets $block $before]
if {[info exists ::env(CHAN_ECO_PINS)] && [file exists $::env(CHAN_ECO_PINS)]} {
  foreach net [pin_file_nets $block $::env(CHAN_ECO_PINS) 781 eco] {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# A full global route takes the nets without wires and leaves the others
# with their wires and guides. The incremental form reroutes only the nets
# whose pins changed global-route cells, so a net that the slow session made
# and whose buffer the legalizer moved within its cell (net3984 in the
# rebuild) got no guides and was left open by the detailed router.
global_route -verbose

set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    utl::warn FLW 785 "eco: net [$net getName] has neither wires nor guides"
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 786 "eco: $unguided nets have neither wires nor guides"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

if {![design_is_routed -verbose]} {
  utl::error FLW 787 "eco: nets are left without wires"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
