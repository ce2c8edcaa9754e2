source $::env(FLOORPLAN_PLAN)
source [file join [file dirname [info script]] checks.tcl]

check_macros
check_constraints

# TIMING
set reports $::env(REPORTS_DIR)
report_wns > $reports/3_3_place_gp_wns.txt
report_tns >> $reports/3_3_place_gp_wns.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/3_3_place_gp_paths.txt

# INTERFACES
# The worst path of each interface: the west inputs, the east outputs, and the memories both ways.
set memories [get_cells -filter "ref_name == fakeram7_128x64 || ref_name == fakeregfile_32x46"]
set interfaces $reports/3_3_place_gp_interfaces.txt
report_checks -path_delay max -from [all_inputs -no_clocks] -format full_clock_expanded > $interfaces
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded >> $interfaces
report_checks -path_delay max -to [get_pins -of_objects $memories -filter "direction == input"] \
  -format full_clock_expanded >> $interfaces
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] \
  -format full_clock_expanded >> $interfaces

# THRESHOLDS
# The share of SLVT among the placed standard cells; macros, taps, fill and decap aside.
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $cells}]
set summary [open $reports/3_3_place_gp_summary.txt w]
puts $summary [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $cells $fast $share]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
close $summary
puts [format "placed: %d cells, %.1f%% SLVT" $cells $share]

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# NETLIST
# Taps have no function, so they stay out of the netlist that equivalence reads.
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} continue
  $master getName
}]]
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/3_3_place_gp.v
