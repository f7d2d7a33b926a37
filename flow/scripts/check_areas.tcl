# ==============================================================================
# check_areas.tcl : core, cell, macro and threshold-voltage areas of a level
# ==============================================================================

# Run in openroad with CHECK_ODB and CHECK_FIGURES set. Areas are in um2.

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc area_of {master} {
  global unit
  return [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# ------------------------------------------------------------------------------
# Instances by kind
# ------------------------------------------------------------------------------

# Fill and decap cells are spacers, and neither counts as a cell.
set count {}
set area  {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if {[$master isBlock]} {
    set kind "macro $name"
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match CORE_SPACER $type] || [string match ENDCAP* $type]} {
    set kind spacers
  } elseif {[regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $name -> flavour]} {
    set kind "cells $flavour"
  } else {
    error "$name ($type) is neither a kit cell nor a macro"
  }
  dict incr count $kind
  dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + [area_of $master]}]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set figures [open $::env(CHECK_FIGURES) w]
puts $figures "design [$block getName]"
puts $figures [format "core %.3f %.3f" [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]
puts $figures [format "die %.3f %.3f" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
foreach kind [lsort [dict keys $count]] {
  puts $figures [format "%s %d %.3f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $figures "end"
close $figures
