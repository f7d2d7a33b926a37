# ==============================================================================
# handoff_pin_order.tcl : PHY pin order of the top, by channel
# ==============================================================================

# Run with VIEWS_ODB (the top's database) and VIEWS_PIN_ORDER (the table).

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------------------------
# PHY ports by channel
# ------------------------------------------------------------------------------

# Each pin goes to the die edge nearest its centre.
set channels [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^phy(\d+)_} $name -> channel]} continue

  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "handoff_pin_order: $name has [llength $bpins] pins"
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  set distances [dict create \
    north [expr {$die_uy - $y}] south [expr {$y - $die_ly}] \
    west  [expr {$x - $die_lx}] east  [expr {$die_ux - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  dict lappend channels $channel [list $name $side $layer $x $y]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Pins are numbered west to east on the north and south edges and south to
# north on the others.
set table [open $::env(VIEWS_PIN_ORDER) w]
puts $table [format "design %s die %.3f %.3f %.3f %.3f" [$block getName] $die_lx $die_ly $die_ux $die_uy]
puts $table [format "%-7s %-5s %5s  %-20s %-5s %10s %10s" channel side order pin layer x_um y_um]

foreach channel [lsort -integer [dict keys $channels]] {
  set pins [dict get $channels $channel]
  set sides [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  if {[llength $sides] != 1} {
    error "handoff_pin_order: channel $channel has pins on the $sides edges"
  }
  set along [expr {$sides in {north south} ? 3 : 4}]

  set order 0
  foreach pin [lsort -real -index $along $pins] {
    lassign $pin name side layer x y
    incr order
    puts $table [format "%-7d %-5s %5d  %-20s %-5s %10.3f %10.3f" $channel $side $order $name $layer $x $y]
  }
  puts "handoff_pin_order: channel $channel, $order pins on the $sides edge"
}

puts $table end
close $table
