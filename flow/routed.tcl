source [file join [file dirname [info script]] summary.tcl]

# TIMING AT GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/5_1_grt_paths.txt
stage_summary $reports/5_1_grt_summary.txt
