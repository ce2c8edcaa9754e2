# CLOCK
create_clock -name clk -period 1017.25 [get_ports clk]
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
set_input_delay {*}$outside -max 661 [get_ports {in_valid in_type* in_data* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_type* in_data* rst_n}]

# beam output and status, east edge
set_output_delay {*}$outside -max 407 [get_ports {beam_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {beam_* stat_*}]

# scan chains
set_input_delay {*}$outside -max 661 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 407 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
