# ==============================================================================
# top_post_global_place.tcl : spine stages placed, then scan chains
# ==============================================================================

source [file join [file dirname [info script]] msch_util.tcl]

# The partial blockage of top_pre_global_place.tcl served global placement
# alone. It is removed before any cell is moved by hand or legalized.
set spine_start_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend spine_start_blockages $blockage
  }
}
if {[llength $spine_start_blockages] != 1} {
  error "top_post_global_place: found [llength $spine_start_blockages] partial blockages, expected the spine start's one"
}
odb::dbBlockage_destroy [lindex $spine_start_blockages 0]
utl::info FLW 822 "spine start: partial placement blockage removed after global placement"
source [file join [file dirname [info script]] top_pass_place.tcl]
source [file join [file dirname [info script]] top_spine_place.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] top_scan_repeaters.tcl]
top_scan_repeat_all
