foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# SUPPLY STRAPS ABOVE M6
# Only the supplies on M7 to M9 and their cuts are drawn, over the cells' outlines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option "Layers/$layer false"
}
save_image -area $area -resolution 0.16 {*}$options $::env(LAYOUT_PNG)
exit
