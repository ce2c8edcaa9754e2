# DESIGN
foreach liberty $::env(TIMING_LIBERTY) {
  read_liberty $liberty
}
if {[info exists ::env(LAYOUT_ODB)] && $::env(LAYOUT_ODB) ne ""} {
  set layout $::env(LAYOUT_ODB)
  read_db $layout
} else {
  set layout $::env(LAYOUT_DEF)
  foreach lef $::env(LAYOUT_LEF) {
    read_lef $lef
  }
  read_def $layout
}

# PARASITICS AND CONSTRAINTS
# The port budgets are set against the mean clock arrival of the registers, which the constraints
# measure only on a built tree with its wires, so the SPEF comes first.
if {![file exists $::env(TIMING_SPEF)] || [file size $::env(TIMING_SPEF)] == 0} {
  error "gap report: no SPEF to read"
}
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# EVERY ENDPOINT
# Path ends come back in seconds.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set table [open $::env(GAP_ENDPOINTS) w]
puts $table "endpoint\tslack_ps"
foreach end $ends {
  if {[$end is_unconstrained]} continue
  puts $table "[get_full_name [[$end path] pin]]\t[format %.3f [expr {[$end slack] * 1e12}]]"
}
close $table

# INSTANCE PLACES
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set places {}

proc place {name} {
  global block microns places
  if {![dict exists $places $name]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
    } else {
      set term [$block findBTerm $name]
      if {$term eq "NULL"} {
        error "gap report: $name is neither an instance nor a port of the layout"
      }
      set box [$term getBBox]
    }
    dict set places $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
  }
  return [dict get $places $name]
}

# FAILING PATHS
# Each failing endpoint's worst path is read from its full report, which gives every arc's delay
# with the load pins shown: a driver line carries the cell's arc, a load line the wire before it.
set table [open $::env(GAP_PATHS) w]
puts $table "# layout $layout"
puts $table "# parasitics $::env(TIMING_SPEF)"
puts $table "# grade $::env(SPEED_GRADE) period_ps [get_property [get_clocks clk] period]"
puts $table "# failing_endpoints [sta::endpoint_violation_count max] worst_ps [format %.3f [worst_slack -max]]\
  total_ps [format %.3f [total_negative_slack -max]]"
puts $table [join {endpoint startpoint slack_ps stages cell_ps wire_ps max_fanout lvt_cells lvt_share \
  launch_ps capture_ps crpr_ps start_kind end_kind start_cell end_cell length_um} "\t"]

foreach end $ends {
  if {[$end is_unconstrained] || [$end slack] >= 0} continue
  set pin [[$end path] pin]
  with_output_to_variable report [list report_checks -path_delay max -to $pin -format full \
    -fields {input_pins fanout cap slew} -digits 3]

  set phase launch
  set figures [dict create launch_ps 0 capture_ps 0 crpr_ps 0 cell_ps 0 wire_ps 0 lvt_ps 0 max_fanout 0 slack_ps ""]
  set points {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> delay]} {
      dict set figures ${phase}_ps $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set figures crpr_ps $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} {
      dict set figures slack_ps $slack
    } elseif {[regexp {data arrival time} $line]} {
      set phase capture
    } elseif {$phase eq "launch" && [regexp {^\s*([-\d.\s]+)\s[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers name cell]} {
      lappend points [list [regexp -all -inline {\S+} $numbers] $name $cell]
    }
  }
  if {[dict get $figures slack_ps] eq "" || ![llength $points]} {
    error "gap report: cannot read the path to [get_full_name $pin]"
  }
  if {abs([dict get $figures slack_ps] - [$end slack] * 1e12) > 0.01} {
    error "gap report: the report to [get_full_name $pin] is not the path found"
  }

  # A register's clock pin opens its path with a zero arc; a port opens with its driver.
  set cells {}
  set lvt {}
  set order {}
  foreach point $points {
    lassign $point numbers name cell
    set delay [lindex $numbers end-1]
    set instance [expr {$cell in {in out} ? $name : [regsub {/[^/]+$} $name ""]}]
    if {[llength $numbers] == 5} {
      dict set figures cell_ps [expr {[dict get $figures cell_ps] + $delay}]
      dict set figures max_fanout [expr {max([dict get $figures max_fanout], [lindex $numbers 0])}]
      dict set cells $instance $cell
      if {[string match *_ASAP7_75t_L $cell]} {
        dict set lvt $instance 1
        dict set figures lvt_ps [expr {[dict get $figures lvt_ps] + $delay}]
      }
    } else {
      dict set figures wire_ps [expr {[dict get $figures wire_ps] + $delay}]
    }
    if {[lindex $order end] ne $instance} {
      lappend order $instance
    }
  }

  # Path length is the sum of the steps between the centres of the cells passed.
  set length 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [place $from] x0 y0
    lassign [place $to] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }

  set start_cell [lindex $points 0 2]
  set end_cell [lindex $points end 2]
  set kinds {}
  foreach cell [list $start_cell $end_cell] {
    lappend kinds [expr {$cell in {in out} ? "port" : [string match fake* $cell] ? "macro" : "register"}]
  }
  set cell_ps [dict get $figures cell_ps]
  puts $table [join [list [lindex $points end 1] [lindex $points 0 1] [dict get $figures slack_ps] \
    [expr {[dict size $cells] - 1}] [format %.3f $cell_ps] [format %.3f [dict get $figures wire_ps]] \
    [dict get $figures max_fanout] [dict size $lvt] \
    [format %.3f [expr {$cell_ps > 0 ? [dict get $figures lvt_ps] / $cell_ps : 0}]] \
    [dict get $figures launch_ps] [dict get $figures capture_ps] [dict get $figures crpr_ps] \
    {*}$kinds $start_cell $end_cell [format %.2f $length]] "\t"]
}
close $table
