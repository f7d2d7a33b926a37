# ==============================================================================
# handoff_top_views.tcl : top Liberty and LEF views for integration
# ==============================================================================

# Run from the project root with TOP_ODB, TOP_SPEF, TOP_CORNER (slow, typical
# or fast), CHAN_VIEWS and VIEWS_OUT, one corner a session: with several
# corners loaded, the fast view gets the slow clock-to-output. TOP_SPEF may be
# empty for a trial before detailed routing, which then uses the placement
# estimate.

set platform /opt/orfs/flow/platforms/asap7
set corner   $::env(TOP_CORNER)
set lib_tag  [dict get {slow SS fast FF typical TT} $corner]
set out      $::env(VIEWS_OUT)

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
read_liberty $::env(CHAN_VIEWS)/msch_chan_$corner.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(TOP_ODB)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The port budgets refer to the mean register arrival, so the parasitics come
# first, as in sign-off.
source $platform/setRC.tcl
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
} else {
  puts "handoff_top_views: no SPEF, placement estimate"
  estimate_parasitics -placement
}

# write_timing_model counts a clock port's driving cell into every arc, about
# 25 ps, so the clock ports are left without one in the view. The constraints
# give every input the same driver, and the other ports keep it.
set clock_ports {clk_core clk_pass}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $::clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
read_sdc constraints/yuma_msch_func.sdc

# A clock generated on an output port makes write_timing_model refer that
# port's arcs to the port itself. The forwarded clocks are therefore removed,
# with the port delays that refer to them, and every arc of the view refers
# to clk_core or clk_pass. The chip creates the forwarded clocks on the
# block's pins, as the top's SDC does.
delete_clock [get_clocks {clk_reg_out clk_media_phy* clk_ca_phy*}]

# The register port's front end runs on clk_reg from the top's divider. As in
# the partition views, clk_reg is defined on the clk_core port as well, so that
# the register port's arcs refer to clk_core.
set reg_mux [get_pins -hierarchical *clk_top*u_clk_mux*u_ao/Y]
create_generated_clock -name clk_reg -source [get_ports clk_core] -edges {3 4 11} -add \
  -master_clock clk_core [list $reg_mux [get_ports clk_core]]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set lib $out/yuma_msch_$corner.lib
file mkdir $out
write_timing_model -library_name yuma_msch_$corner $lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/yuma_msch.lef
}

# ------------------------------------------------------------------------------
# Repeated arcs
# ------------------------------------------------------------------------------

# With clk_core and clk_reg both on the clk_core port, the model gives every
# clk_core arc twice. The repeats within a pin are removed.
set handle [open $lib]
set lines  [split [read $handle] "\n"]
close $handle

set kept    {}
set group   {}
set seen    [dict create]
set removed 0
foreach line $lines {
  if {[regexp {^    pin\(} $line]} {
    set seen [dict create]
  }
  if {[llength $group] == 0 && $line eq "      timing() \{"} {
    lappend group $line
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      set text [join $group "\n"]
      if {[dict exists $seen $text]} {
        incr removed
      } else {
        dict set seen $text 1
        lappend kept {*}$group
      }
      set group {}
    }
  } else {
    lappend kept $line
  }
}

set handle [open $lib w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "handoff_top_views: $corner written, $removed repeated arcs removed"
