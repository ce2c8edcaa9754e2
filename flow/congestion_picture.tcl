foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# CONGESTION MAP
# The routing demand that the placement's nets estimate (RUDY), over the area given in um, with the
# cells and wires left out so that the map shows.
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false}
                 {{Heat Maps/Estimated Congestion (RUDY)} true}} {
  lappend options -display_option $control
}
save_image -area $::env(LAYOUT_AREA) -resolution 0.1 {*}$options $::env(LAYOUT_PNG)
exit
