# DESIGN
foreach lef $::env(LAYOUT_LEF) {
  read_lef $lef
}
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(LAYOUT_DEF)
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}

# PARASITICS AND CLOCKS
# A routed layout brings its SPEF and its clock tree; a placed one has its wires estimated from the
# placement and an ideal clock.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# REGISTERS
# The read ports end in the lane's operand registers and the reciprocal unit's input register; the
# read addresses come from the issued microword.
set ports {x y z pivot}
set patterns {
  entries {^u_solver\.u_regfile\.g_entry\[\d+\]\.(stored_value|g_exponent\.stored_exponent)\[}
  address {^u_solver\.issue\[}
  x       {^u_solver\.u_lane\.x_(re|im|exponent)\[}
  y       {^u_solver\.u_lane\.y_(re|im|exponent)\[}
  z       {^u_solver\.u_lane\.z_(re|im|exponent)\[}
  pivot   {^u_solver\.u_recip\.value\[}
}
foreach {group pattern} $patterns {
  dict set registers $group {}
  dict set data_pins $group {}
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach {group pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict lappend registers $group $cell
      dict lappend data_pins $group [get_pins $name/D]
    }
  }
}
foreach {group pattern} $patterns {
  if {![llength [dict get $registers $group]]} {
    error "regfile timing: no register matches $pattern"
  }
}

# READ PATHS
# One path to every operand register, from the entries and from the address register. The capture
# edge is the required time without the capture clock's delay and the setup time, to within the
# uncertainty, so a multicycle exception shows as two periods.
# The kit's Liberty sets picoseconds for the constraints; path times come in seconds.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set table [open $::env(REGFILE_TIMING) w]
close [open $::env(REGFILE_PATHS) w]
puts $table "port\tsource\tregisters\treached\tmulticycle\tworst_slack_ps\tlevels\tstartpoint\tendpoint"
foreach port $ports {
  set operands [dict get $data_pins $port]
  foreach source {entries address} {
    set ends [find_timing_paths -from [dict get $registers $source] -to $operands -path_delay max \
      -group_path_count [expr {2 * [llength $operands]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached {}
    set multicycle 0
    set worst ""
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      dict set reached [get_full_name [[$end path] pin]] 1
      set capture [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
      if {round($capture / $period) != 1} {
        incr multicycle
      }
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $table "$port\t$source\t[llength $operands]\t0\t0\t-\t-\t-\t-"
      continue
    }
    # Logic levels are the cells between the launching flop's output and the operand register.
    set path [$worst path]
    set start [get_full_name [[$path start_path] pin]]
    set finish [get_full_name [$path pin]]
    set names [lmap pin [$path pins] {get_full_name $pin}]
    set first [lsearch -exact $names $start]
    set last [lsearch -exact $names $finish]
    set cells [lmap name [lrange $names [expr {min($first, $last)}] [expr {max($first, $last)}]] {
      regsub {/[^/]+$} $name ""
    }]
    set levels [expr {[llength [lsort -unique $cells]] - 2}]
    puts $table [join [list $port $source [llength $operands] [dict size $reached] $multicycle \
      [format %.1f [expr {[$worst slack] * 1e12}]] $levels $start $finish] "\t"]
    set paths [open $::env(REGFILE_PATHS) a]
    puts $paths "READ PORT $port FROM THE [string toupper $source]"
    close $paths
    report_checks -from [dict get $registers $source] -to $operands -path_delay max \
      -fields {fanout cap slew} -digits 1 -format full_clock >> $::env(REGFILE_PATHS)
  }
}
close $table
