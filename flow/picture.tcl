foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# HIGHLIGHT
# Instances whose names match LAYOUT_HIGHLIGHT are drawn in the fifth highlight colour, which stands
# out from the macros. Selection needs the GUI, so such a picture is drawn with openroad -gui, which
# then needs the area given.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# The supply straps would cover the cells, so they are left out of the picture. With a highlight the
# signal wires go too, so that the highlighted cells show.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
  puts "picture: [select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 4] instances highlighted"
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -area $area -resolution 0.08 {*}$options $::env(LAYOUT_PNG)
exit
