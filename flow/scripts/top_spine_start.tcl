# ==============================================================================
# top_spine_start.tcl : the spine's first segment, where the host logic ends
# ==============================================================================

# The spine's first segment runs from the east edge of the westmost
# write-buffer SRAM (u_wbuf*) to the channel between partition columns 0 and 1, and between the two
# partition rows. There the host logic meets the buses that the spine begins,
# the merge strip of column 0 and the pins of an SRAM's west edge. Runs
# top_route_4 and top_route_5 stalled in their detailed route with 922 of 929
# violations in and around it (x and y 100 to 200 um), and a probe of a
# placement with less cell area there (run top_grt_6) routed in a few passes.
# Returns {x0 y0 x1 y1} in microns.
proc top_spine_start_box {} {
  set block [ord::get_db_block]
  set sram_x1 ""
  set sram_x0 1e9
  set column1_x0 ""
  set row_y1 -1e9
  set row_y0 1e9
  set partitions {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq "msch_chan"} {
      lappend partitions [list [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength $partitions] != 8} {
    error "top_spine_start: found [llength $partitions] partitions, expected 8"
  }
  foreach entry $partitions {
    lassign $entry name x0 y0 x1 y1
    if {$name eq "u_chan0"} {
      set row_y0 $y0
    } elseif {$name eq "u_chan4"} {
      set row_y1 $y1
    } elseif {$name eq "u_chan1"} {
      set column1_x0 $x0
    }
  }
  if {$column1_x0 eq "" || $row_y0 == 1e9 || $row_y1 == -1e9} {
    error "top_spine_start: u_chan0, u_chan1 or u_chan4 not found"
  }
  # The westmost write-buffer SRAM, which stands in the spine between the
  # partition rows. The checkpoint SRAMs further west belong to the host.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![string match u_wbuf* [$inst getName]]} continue
    set box [$inst getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y0 < $row_y1 || $y1 > $row_y0} continue
    set x0 [ord::dbu_to_microns [$box xMin]]
    if {$x0 < $sram_x0} {
      set sram_x0 $x0
      set sram_x1 [ord::dbu_to_microns [$box xMax]]
    }
  }
  if {$sram_x1 eq ""} {
    error "top_spine_start: no write-buffer SRAM in the spine"
  }
  if {$sram_x1 >= $column1_x0} {
    error "top_spine_start: the spine's first SRAM ends at $sram_x1 um, east of column 1 at $column1_x0 um"
  }
  return [list $sram_x1 $row_y1 $column1_x0 $row_y0]
}
