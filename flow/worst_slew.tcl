# DESIGN
foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(TIMING_SDC)

# PARASITICS
if {![file exists $::env(TIMING_SPEF)] || [file size $::env(TIMING_SPEF)] == 0} {
  error "worst slew: no SPEF at $::env(TIMING_SPEF)"
}
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]

# WORST SLEW
set worst 0
set where ""
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set where [get_full_name $pin]
  }
}
if {$where eq ""} {
  error "worst slew: no pin has a slew"
}
set file [open $::env(SLEW_REPORT) w]
puts $file [format "worst_slew_ps %.1f %s" $worst $where]
close $file
