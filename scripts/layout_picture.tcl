# Writes a PNG of a DEF for the run records. Environment: SETTINGS (a level's
# flow settings), PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH, PICTURE_LAYERS, and
# PICTURE_LEFS for blocks that the settings do not name.
source $::env(SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer [expr {[lsearch $::env(PICTURE_LAYERS) $layer] >= 0}]]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
# Without an area the image is empty offscreen, and nothing is written. The
# area is the die with a margin of 3% for the pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set margin [expr {0.03 * max([$die dx], [$die dy])}]
lappend options -area [list [expr {([$die xMin] - $margin) / $dbu}] [expr {([$die yMin] - $margin) / $dbu}] \
  [expr {([$die xMax] + $margin) / $dbu}] [expr {([$die yMax] + $margin) / $dbu}]]
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
exit
