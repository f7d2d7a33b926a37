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
