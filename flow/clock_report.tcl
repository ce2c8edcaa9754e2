# DESIGN
foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
foreach liberty $::env(TIMING_LIBERTY) { read_liberty $liberty }
read_def $::env(LAYOUT_DEF)
read_sdc $::env(TIMING_SDC)

# PARASITICS
# Clock figures on estimated wires would mislead, so the check stops without the routed SPEF.
if {![info exists ::env(TIMING_SPEF)] || ![file exists $::env(TIMING_SPEF)] || [file size $::env(TIMING_SPEF)] == 0} {
  error "clock report: no SPEF to read"
}
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]

# CLOCK PINS BY CLASS
# A flop is gated when a clock gate drives its clock net through buffers and inverters only.
proc behind_gate {net} {
  global gated_nets
  set name [get_full_name $net]
  if {![dict exists $gated_nets $name]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : ""}]
    if {[string match ICG* $master]} {
      dict set gated_nets $name 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      dict set gated_nets $name [behind_gate [get_nets -of_objects $input]]
    } else {
      dict set gated_nets $name 0
    }
  }
  return [dict get $gated_nets $name]
}

set gated_nets {}
set classes {plain {} gated {} regfile {} transform_sram {} covariance_bank {} clock_gates {}}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} continue
  if {[string match u_solver.u_regfile.* [get_full_name $cell]]} {
    dict lappend classes regfile $pin
  } elseif {[behind_gate [get_nets -of_objects $pin]]} {
    dict lappend classes gated $pin
  } else {
    dict lappend classes plain $pin
  }
}
foreach {class master pins} {
  transform_sram fakeram7_128x64 clk
  covariance_bank fakeregfile_32x46 {rclk wclk}
  clock_gates ICG* CLK
} {
  foreach cell [get_cells -quiet * -filter "ref_name =~ $master"] {
    foreach pin $pins {
      dict lappend classes $class [get_pins [get_full_name $cell]/$pin]
    }
  }
}

# ARRIVAL AND SLEW
# The 5% derates are lifted, so an arrival is the tree's own, as sign-off takes it midway between
# early and late. The bounds allow for the derates.
unset_timing_derate
set table [open $::env(CLOCK_TABLE) w]
puts $table "# flow/clock_report.tcl, corner $::env(CLOCK_CORNER)"
puts $table "# period_ps [format %.2f [get_property [get_clocks clk] period]]"
puts $table "class\tpins\tunclocked\tearliest_ps\tlatest_ps\tworst_slew_ps\tearliest_pin\tlatest_pin\tslowest_pin"
dict for {class pins} $classes {
  set clocked [lmap pin $pins { if {[llength [get_property $pin clocks]]} { set pin } else continue }]
  set unclocked [expr {[llength $pins] - [llength $clocked]}]
  if {![llength $clocked]} {
    puts $table "$class\t[llength $pins]\t$unclocked\t-\t-\t-\t-\t-\t-"
    continue
  }
  foreach {figure property} {early arrival_min_rise late arrival_max_rise slew slew_max} {
    set $figure [lsort -real -index 0 [lmap pin $clocked { list [get_property $pin $property] [get_full_name $pin] }]]
  }
  lassign [lindex $early 0] earliest earliest_pin
  lassign [lindex $late end] latest latest_pin
  lassign [lindex $slew end] slowest slowest_pin
  puts $table [join [list $class [llength $pins] $unclocked [format %.2f $earliest] [format %.2f $latest] \
    [format %.2f $slowest] $earliest_pin $latest_pin $slowest_pin] "\t"]
}
close $table
