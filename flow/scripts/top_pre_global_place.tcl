# ==============================================================================
# top_pre_global_place.tcl : less cell area at the spine's start
# ==============================================================================

# A partial placement blockage over the spine's first segment
# (top_spine_start.tcl) lets global placement fill only
# TOP_SPINE_START_DENSITY percent of its sites there; the rest of the top keeps
# the flow's density. Padding every cell instead (run top_grt_6) eased that
# segment too, but spread the top's registers beyond the tree's window. The
# blockage serves global placement alone: top_post_global_place.tcl removes
# it before legalization, so that no later step sees it.
source [file join [file dirname [info script]] top_spine_start.tcl]

set density $::env(TOP_SPINE_START_DENSITY)
if {![string is double -strict $density] || $density <= 0 || $density >= 100} {
  error "top_pre_global_place: TOP_SPINE_START_DENSITY must lie between 0 and 100, not '$density'"
}
lassign [top_spine_start_box] x0 y0 x1 y1
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
$blockage setMaxDensity $density
utl::info FLW 821 [format "spine start: placement density at most %s%% in %.2f %.2f %.2f %.2f um" \
  $density $x0 $y0 $x1 $y1]
