# DESIGN
foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(TIMING_SDC)

# PARASITICS AND CLOCKS
# A global placement has no clock tree, so the clock stays ideal and the port budgets are set against
# the clock port. The wires are estimated from the placement.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ps -capacitance fF

# EVERY ENDPOINT
# Path ends come back in seconds.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set table [open $::env(UNIT_ENDPOINTS) w]
puts $table "# layout $::env(LAYOUT_DEF)"
puts $table "# grade $::env(SPEED_GRADE) period_ps [get_property [get_clocks clk] period]"
puts $table "# failing_endpoints [sta::endpoint_violation_count max] worst_ps [format %.3f [worst_slack -max]]"
puts $table "endpoint\tslack_ps"
foreach end $ends {
  if {[$end is_unconstrained]} continue
  puts $table "[get_full_name [[$end path] pin]]\t[format %.3f [expr {[$end slack] * 1e12}]]"
}
close $table
