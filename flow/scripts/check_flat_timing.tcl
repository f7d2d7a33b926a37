# ==============================================================================
# check_flat_timing.tcl : flat timing and clock arrivals across both levels
# ==============================================================================

# Run in sta from the project root with CHECK_MODE (func or shift),
# CHECK_CORNER (slow or fast), CHECK_TOP_NETLIST, CHECK_CHAN_NETLIST,
# CHECK_TOP_SPEF, CHECK_CHAN_SPEF, CHECK_FIGURES and CHECK_PATHS set. One corner
# a session, because with two a divided clock takes the other corner's latency
# up to its divider.

set platform /opt/orfs/flow/platforms/asap7
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set lib_tag  [dict get {slow SS fast FF} $corner]

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${lib_tag}_nldm_2*.lib*] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# The partition netlist defines msch_chan, so no partition view is read. It
# is read last, because a later definition replaces an empty one that a top
# netlist may hold.
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_CHAN_NETLIST)
link_design yuma_msch

set partitions [lsort [lmap cell [get_cells * -filter "ref_name == msch_chan"] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  error "found [llength $partitions] msch_chan instances, 8 expected"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(CHECK_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(CHECK_CHAN_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/yuma_msch_$mode.sdc

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the gated registers would go untimed. With scan_en free, both
# their D and SI paths are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The top's SDC times each partition through its view, so the divided clocks
# inside the partitions are created here, as the partition's own SDC does.
set divided {}
if {$mode eq "func"} {
  set core_period [get_property [get_clocks clk_core] period]
  foreach instance $partitions {
    foreach {name divisor edges} {clk_media 2 {1 2 5} clk_ca 4 {3 4 11}} {
      set suffix [string range $name 4 end]
      set mux [get_pins $instance/u_clkdiv*u_mux_${suffix}*u_ao/Y]
      if {[llength $mux] != 1} {
        error "$instance: [llength $mux] $name mux outputs found, 1 expected"
      }
      set clock ${name}_$instance
      create_generated_clock -name $clock -source [get_ports clk_core] -edges $edges $mux
      set_clock_uncertainty -setup [expr {ceil(0.03 * $divisor * $core_period * 10.0) / 10.0}] [get_clocks $clock]
      set_clock_uncertainty -hold 8.0 [get_clocks $clock]
      dict set divided $instance $name $clock
    }
  }

  # The top's register front end runs on clk_reg from the SDC, and its
  # registers pair with the register file's clk_core registers.
  dict set divided top clk_reg clk_reg
}
set_propagated_clock [all_clocks]

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "parasitics $::env(CHECK_TOP_SPEF) $::env(CHECK_CHAN_SPEF)"

# ------------------------------------------------------------------------------
# Worst setup and hold
# ------------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $check paths found"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  puts $figures [format "worst %s %.1f %.1f %s" $check $slack $tns $endpoint]
}

# ------------------------------------------------------------------------------
# Register latency
# ------------------------------------------------------------------------------

# Mean of early and late arrival at each register's clock pin, in ps, keyed
# by instance.
set latency {}
set owner {}
set cells {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    dict set latency $instance [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict set owner $instance $clock
    dict set cells $instance [$pin instance]
  }
}

# A register that no clock reaches is untimed. Clock gates have a clock pin as
# their load and are no registers here.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {[dict exists $latency $instance]} {
    continue
  }
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  set level [expr {[string first / $instance] > 0 ? [lindex [split $instance /] 0] : "top"}]
  dict lappend unclocked $level $instance
}
dict for {level instances} $unclocked {
  puts $figures "unclocked $level [llength $instances] [lindex [lsort $instances] 0]"
}

# Registers by level and clock. A partition's clocks are named without the
# instance, so that the same limit binds each.
set groups {}
dict for {instance clock} $owner {
  set level [expr {[string first / $instance] > 0 ? [lindex [split $instance /] 0] : "top"}]
  regsub "_$level\$" $clock {} family
  dict lappend groups [list $family $level] [dict get $latency $instance]
}
foreach key [lsort [dict keys $groups]] {
  lassign $key family level
  set values [dict get $groups $key]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $figures [format "latency %s %s %d %.1f %.1f %.1f" $family $level [llength $values] $low $mean $high]
}

# ------------------------------------------------------------------------------
# Crossings between the divided clocks and clk_core
# ------------------------------------------------------------------------------

# Hold slack of every crossing endpoint. Paths from or to a top port, such as
# the scan chain's ends, are port budgets, not crossings.
proc crossing_hold {from to} {
  set worst_hold 1e30
  set endpoints 0
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  foreach path $paths {
    if {[get_name [get_property $path startpoint_clock]] ne $from
        || [get_name [get_property $path endpoint_clock]] ne $to
        || [[get_property $path startpoint] is_top_level_port]
        || [[get_property $path endpoint] is_top_level_port]} {
      continue
    }
    incr endpoints
    set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
  }
  return [list $endpoints $worst_hold]
}

dict for {instance clocks} $divided {
  dict for {name clock} $clocks {
    foreach {from to} [list clk_core $clock $clock clk_core] {
      lassign [crossing_hold $from $to] endpoints hold
      regsub "_$instance\$" $from {} from_family
      regsub "_$instance\$" $to {} to_family
      puts $figures [format "crossing %s %s %s %d %.1f" $instance $from_family $to_family $endpoints $hold]
    }
  }
}

# Skew at the crossing registers, capture latency minus launch latency, over
# every pair of a divided register and a clk_core register that a data pin
# joins, in both directions. Scan hops reach SI and are left out. A
# partition's pair is a partition pair when the clk_core register is in the
# same partition, and a hierarchy pair when it lies outside, at the top. The
# top's clk_reg pairs are top pairs.
set crossing_skew {}
dict for {instance clocks} $divided {
  dict for {name clock} $clocks {
    dict for {register launch_clock} $owner {
      if {$launch_clock ne $clock} {
        continue
      }
      set own [dict get $latency $register]
      set data {}
      set outputs {}
      foreach pin [get_pins -of_objects [dict get $cells $register]] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "D"} {
          lappend data $pin
        } elseif {$port in {Q QN}} {
          lappend outputs $pin
        }
      }
      set starts [expr {[llength $data] ? [get_fanin -to $data -flat -startpoints_only -trace_arcs enabled] : {}}]
      set ends [expr {[llength $outputs] ? [get_fanout -from $outputs -flat -endpoints_only -trace_arcs enabled] : {}}]
      set pairs {}
      foreach start $starts {
        if {[$start is_top_level_port]} {
          continue
        }
        set other [get_full_name [$start instance]]
        if {[dict exists $owner $other] && [dict get $owner $other] eq "clk_core"} {
          lappend pairs [list clk_core $name $other $register [expr {$own - [dict get $latency $other]}]]
        }
      }
      foreach end $ends {
        if {[$end is_top_level_port] || ![string match */D [get_full_name $end]]} {
          continue
        }
        set other [get_full_name [$end instance]]
        if {[dict exists $owner $other] && [dict get $owner $other] eq "clk_core"} {
          lappend pairs [list $name clk_core $register $other [expr {[dict get $latency $other] - $own}]]
        }
      }
      foreach pair $pairs {
        lassign $pair from to launch capture skew
        set core [expr {$from eq "clk_core" ? $launch : $capture}]
        if {$instance eq "top"} {
          set level [expr {[string first / $core] < 0 ? "top" : "hierarchy"}]
        } else {
          set level [expr {[string match "$instance/*" $core] ? "partition" : "hierarchy"}]
        }
        set key [list $instance $from $to $level]
        if {![dict exists $crossing_skew $key]} {
          dict set crossing_skew $key [list 0 0.0 - -]
        }
        lassign [dict get $crossing_skew $key] count worst
        incr count
        if {$count == 1 || abs($skew) > abs($worst)} {
          dict set crossing_skew $key [list $count $skew $launch $capture]
        } else {
          dict set crossing_skew $key [lreplace [dict get $crossing_skew $key] 0 0 $count]
        }
      }
    }
  }
}

# A direction or level without pairs is written with a count of 0, so that
# the figures show what was searched.
dict for {instance clocks} $divided {
  set levels [expr {$instance eq "top" ? {top hierarchy} : {partition hierarchy}}]
  dict for {name clock} $clocks {
    foreach {from to} [list clk_core $name $name clk_core] {
      foreach level $levels {
        set key [list $instance $from $to $level]
        set found [expr {[dict exists $crossing_skew $key] ? [dict get $crossing_skew $key] : {0 0.0 - -}}]
        lassign $found count skew launch capture
        puts $figures [format "crossing_skew %s %s %s %s %d %.1f %s %s" \
          $instance $from $to $level $count $skew $launch $capture]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Forwarded clocks at the ports
# ------------------------------------------------------------------------------

# Rising edge of each forwarded clock at its output port, in ps after the
# clk_core port edge that it follows. The level is the one whose registers
# drive it.
if {$mode eq "func"} {
  set forwarded {reg_clk {clk_reg_out top}}
  foreach instance $partitions {
    set channel [string range $instance 6 end]
    dict set forwarded phy${channel}_clk_media [list clk_media_phy$channel $instance]
    dict set forwarded phy${channel}_clk_ca    [list clk_ca_phy$channel $instance]
  }
  dict for {port entry} $forwarded {
    lassign $entry clock level
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
      error "$clock reaches no arrival at port $port"
    }
    set arrival [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
    puts $figures [format "forward %s %s %s %.1f" $port $clock $level $arrival]
  }
}

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

# Late slew at every cell pin of the clock network (buffers, gates, muxes and
# register clock pins), by level. The ten worst of each level are listed.
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[string first / $name] < [string last / $name] ? [lindex [split $name /] 0] : "top"}]
  dict lappend slews $level [list [get_property $pin slew_max] $name]
}
foreach level [lsort [dict keys $slews]] {
  set pins [dict get $slews $level]
  puts $figures "slew_pins $level [llength $pins]"
  foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 0 9] {
    puts $figures [format "slew %s %.1f %s" $level {*}$entry]
  }
}

puts $figures "end"
close $figures

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

sta::redirect_file_begin $::env(CHECK_PATHS)
puts "flat timing, mode $mode, corner $corner"
report_checks -path_delay max -sort_by_slack -fields {slew cap} -digits 1
report_checks -path_delay min -sort_by_slack -fields {slew cap} -digits 1
report_tns
report_wns
sta::redirect_file_end
