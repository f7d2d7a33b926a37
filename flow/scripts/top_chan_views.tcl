# ==============================================================================
# top_chan_views.tcl : partition views for the top, PHY arcs on clk_core
# ==============================================================================

# Run from the project root with CHAN_ODB, CHAN_CORNER (slow, fast or
# typical), CHAN_VIEWS (output folder) and optionally CHAN_SPEF, one corner a
# session: with several corners loaded, the fast view gets the slow
# clock-to-output.

set platform /opt/orfs/flow/platforms/asap7
set corner   $::env(CHAN_CORNER)
set lib_tag  [dict get {slow SS fast FF typical TT} $corner]
set out      $::env(CHAN_VIEWS)

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${lib_tag}_nldm_2*.lib*] {
    if {[string match *SIMPLE_RVT_FF_nldm_250407* $lib]} {
      continue
    }
    read_liberty $lib
  }
}

read_db $::env(CHAN_ODB)

# Once the partition has its tree, clock buffers drive its registers. Its
# clocks are then propagated, and the view carries the insertion.
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
puts "top_chan_views: clock tree built $tree_built"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The partition's own SDC, without the clock port's driver.
set ::chan_timing_view 1
read_sdc constraints/msch_chan_func.sdc

# write_timing_model refers every arc to a clock port. The divided clocks are
# therefore defined a second time, on the clk_core port as well as on their
# bypass muxes, so that the PHY registers are referred to clk_core. The
# forwarded port clocks are removed, together with the PHY port delays that
# refer to them, since the top constrains those ports against its own clocks.
set media_mux [get_pins -hierarchical u_clkdiv*u_mux_media*u_ao/Y]
set ca_mux    [get_pins -hierarchical u_clkdiv*u_mux_ca*u_ao/Y]

create_generated_clock -name clk_media -source [get_ports clk_core] -edges {1 2 5}  -add \
  -master_clock clk_core [list $media_mux [get_ports clk_core]]
create_generated_clock -name clk_ca    -source [get_ports clk_core] -edges {3 4 11} -add \
  -master_clock clk_core [list $ca_mux [get_ports clk_core]]

delete_clock [get_clocks {clk_media_phy clk_ca_phy}]

foreach clock [all_clocks] {
  puts "top_chan_views: clock [get_name $clock] on [llength [get_property $clock sources]] pins"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
if {[info exists ::env(CHAN_SPEF)] && $::env(CHAN_SPEF) ne ""} {
  read_spef $::env(CHAN_SPEF)
} else {
  estimate_parasitics -placement
}

# The view carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

file mkdir $out
write_timing_model -library_name msch_chan_$corner $out/msch_chan_$corner.lib

# The model also refers the forwarded clocks' rise to the falling clk_core
# edge, at about minus one clk_core period. With propagated clocks the top
# takes that arc into the PHY clocks' latency and puts them a period early,
# which fails every PHY port by up to a nanosecond. The divided clocks change
# only on rising clk_core edges in functional mode, so those arcs are removed.
set handle [open $out/msch_chan_$corner.lib]
set lines  [split [read $handle] "\n"]
close $handle

# write_timing_model gives each input's setup and hold as scalars, taken at
# the slew of the SDC's BUFx4 driver and a short wire (msch_chan_flow.sdc,
# "Port drivers and loads"). A slower edge at the pin delays the partition's
# first cell beyond what the view holds: on run top_eco_3 a top net reached
# u_chan7/cfg_resume_wait[6] with 744.5 ps of slew at SS, the hold buffer
# behind the pin took 132.2 ps where the input buffer after it took 34.0 ps at
# 39.3 ps, and flat timing read -68.7 ps where the view read +50.6 ps. Every
# input but the clock therefore carries a max_transition of 150 ps, so that
# the top's repairs and sign-off's slew check bind the nets into the
# partitions; at 150 ps the first cell's delay stays within about 15 ps of the
# view's. The clock pin stays under the clock budget of the plan's clock
# section.
set input_slew 150.0
set kept    {}
set group   {}
set removed 0
set header  ""
set limited 0
foreach line $lines {
  if {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> kind name]} {
    set header $name
  }
  if {[llength $group] == 0 && $line eq "      direction : input;" && $header ne "clk_core"} {
    lappend kept $line "      max_transition : $input_slew;"
    incr limited
    continue
  }
  if {[llength $group] == 0 && [regexp {^      timing\(\) \{$} $line]} {
    lappend group $line
  } elseif {[llength $group]} {
    lappend group $line
    if {[regexp {^      \}$} $line]} {
      if {[lsearch -regexp $group {timing_type : falling_edge;}] >= 0} {
        incr removed
      } else {
        lappend kept {*}$group
      }
      set group {}
    }
  } else {
    lappend kept $line
  }
}

set handle [open $out/msch_chan_$corner.lib w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "top_chan_views: removed $removed falling-edge arcs"
puts "top_chan_views: max_transition $input_slew ps on $limited input pins and buses"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/msch_chan.lef
}

# The top balances its tree against the partition's own clk_core insertion,
# the mean arrival at its registers, which the Liberty view does not carry.
if {$tree_built} {
  set insertion [open $out/msch_chan_${corner}_insertion.txt w]
  puts $insertion [format "clk_core %.1f" [mean_clock_arrival clk_core]]
  close $insertion
}

# ------------------------------------------------------------------------------
# OCV on the input checks
# ------------------------------------------------------------------------------

# write_timing_model sets the SDC's timing derates aside while it builds the
# model (OpenSTA, MakeTimingModel::saveSdc), so each input's setup and hold
# value holds the partition's data path and register clock without the 5% OCV
# that the partition's SDC, the top's sign-off and the flat check apply. The
# top derates the view's delay arcs but cannot derate a check value, so it
# would read an input's slack above the flat check by 5% of the data and clock
# paths inside the partition (24 ps on a path of 283 ps of data and 197 ps of
# clock). A check value is the worst over the input's endpoints of one
# capturing clock, so for each input and each such clock the worst setup and
# hold slack is read with the derates and again without them, and the largest
# difference over the clocks is added to the input's setup and hold values in
# the view. Paths to the partition's outputs are left out: the view holds them
# as delay arcs, which the top derates. This runs last, since it takes the
# derates off.
proc input_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    foreach side {max min} {
      set worst [dict create]
      foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
        if {[[get_property $path endpoint] is_top_level_port]} continue
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
      }
      dict set slacks [get_full_name $port] $side $worst
    }
  }
  return $slacks
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "clk_core"} {
    lappend data_inputs $port
  }
}
set derated [input_slacks $data_inputs]
unset_timing_derate
set plain [input_slacks $data_inputs]

set losses [dict create]
set worst  {max {0.0 -} min {0.0 -}}
dict for {port sides} $derated {
  foreach side {max min} {
    set loss ""
    dict for {clock slack} [dict get $sides $side] {
      if {![dict exists $plain $port $side $clock]} {
        error "top_chan_views: $port to $clock is timed with the derates and not without them"
      }
      set value [expr {[dict get $plain $port $side $clock] - $slack}]
      if {$loss eq "" || $value > $loss} {
        set loss $value
      }
    }
    if {$loss ne "" && $loss > 0.0} {
      dict set losses $port $side $loss
      if {$loss > [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $loss $port]
      }
    }
  }
}
set handle [open $out/msch_chan_$corner.lib]
set lines  [split [read $handle] "\n"]
close $handle
set kept    {}
set header  ""
set side    ""
set changed [dict create max 0 min 0]
foreach line $lines {
  if {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> kind name]} {
    set header $name
  }
  if {[regexp {^        timing_type : (setup|hold)_(rising|falling);$} $line -> check edge]} {
    set side [dict get {setup max hold min} $check]
  } elseif {[regexp {^      \}$} $line]} {
    set side ""
  }
  if {$side ne "" && [dict exists $losses $header $side] && [string match *values(* $line]} {
    if {![regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> before value after]} {
      error "top_chan_views: check value of $header not a scalar: $line"
    }
    set line [format "%s%.5f%s" $before [expr {$value + [dict get $losses $header $side]}] $after]
    dict incr changed $side
  }
  lappend kept $line
}
set handle [open $out/msch_chan_$corner.lib w]
puts -nonewline $handle [join $kept "\n"]
close $handle
foreach {side check} {max setup min hold} {
  lassign [dict get $worst $side] loss port
  puts [format "top_chan_views: %s OCV added on %d inputs, %d values, largest %.1f ps at %s" $check \
    [llength [lmap {port sides} $losses {if {![dict exists $sides $side]} continue; set port}]] \
    [dict get $changed $side] $loss $port]
}
