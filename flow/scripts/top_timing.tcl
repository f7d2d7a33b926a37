# ==============================================================================
# top_timing.tcl : yuma_msch slack by clock, one mode and corner
# ==============================================================================

# Setup at the slow corner, hold at the fast one. TOP_REPORT names the
# report file.

source [file join [file dirname [info script]] top_session.tcl]

set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set out   [open $::env(TOP_REPORT) w]

# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, so the gated registers are timed with scan_en free, as in hold
# repair.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------

puts $out "$check, $mode mode, $corner corner, $parasitics parasitics, propagated clocks"
puts $out ""
puts $out [format "%-16s %10s %12s %10s %10s" clock wns_ps tns_ps failing endpoints]

set worst_all ""
set total_all 0.0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set paths [find_timing_paths -path_group $clock -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  if {[llength $paths] == 0} continue
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
  set total_all [expr {$total_all + $total}]
  puts $out [format "%-16s %10.1f %12.1f %10d %10d" $clock $worst $total $failing [llength $paths]]
}
puts $out [format "%-16s %10.1f %12.1f" all $worst_all $total_all]
close $out

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set out [open $::env(TOP_REPORT) a]
puts $out "\nWorst endpoints"
close $out
report_checks -path_delay $delay -group_path_count 20 -format end >> $::env(TOP_REPORT)
report_checks -path_delay $delay -fields {fanout cap slew} -digits 1 >> $::env(TOP_REPORT)
puts "top_timing: $check $mode $corner worst [format %.1f $worst_all] ps, total [format %.1f $total_all] ps"
