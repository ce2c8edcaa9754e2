# SPEED GRADES
# Period and port budgets of each grade, in ps, as the specification derives them and rounded toward
# the tighter value: shares taken from the period here would miss the limits by rounding. SPEED_GRADE
# names the grade, and an unknown or missing one stops the read.
array set grade_period {983 1017.25 1081 924.77}
array set grade_input_budget {983 661 1081 601.1}
array set grade_output_budget {983 407 1081 370.0}
set grade $::env(SPEED_GRADE)
if {![info exists grade_period($grade)]} {
  error "no speed grade $grade in the functional constraints"
}

# CLOCK
create_clock -name clk -period $grade_period($grade) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only, so their arcs carry 10% in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]

# TEST CONTROL
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample and configuration input, west edge
set_input_delay {*}$outside -max $grade_input_budget($grade) [get_ports {in_valid in_type* in_data* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_type* in_data* rst_n}]

# beam output and status, east edge
set_output_delay {*}$outside -max $grade_output_budget($grade) [get_ports {beam_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {beam_* stat_*}]

# scan chains
set_input_delay {*}$outside -max $grade_input_budget($grade) [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $grade_output_budget($grade) [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
