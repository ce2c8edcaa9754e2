source [file join [file dirname [info script]] .. constraints func.sdc]

# TEST CONTROL
# scan_en is left free in the layout, so that timing repair also meets hold on the scan paths that
# only the shift mode times. Its setup belongs to the shift mode's long period, so only hold is
# timed from it here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
