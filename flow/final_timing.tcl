source [file join [file dirname [info script]] summary.tcl]

# PARASITICS BY CORNER
# The report above read the extracted file once for both corners; each corner reads it again on its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING
set reports $::env(REPORTS_DIR)
set timing [open $reports/6_final_timing.txt w]
foreach corner $::env(CORNERS) {
  puts $timing [format "%s setup %.1f ps, tns %.1f ps; hold %.1f ps, tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/6_final_paths.txt
stage_summary $reports/6_final_summary.txt
