# DESIGN
foreach lef $::env(LAYOUT_LEF) { read_lef $lef }
foreach liberty $::env(TIMING_LIBERTY) { read_liberty $liberty }
read_def $::env(LAYOUT_DEF)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]

# POWER BY GROUP
# The tool's default activity, the same for every layout compared, so the figures compare layouts
# and are no estimate of the workload.
report_power

# SPARE CELLS
# The sum of the spares' own rows: internal, switching and leakage power in W.
set spares [get_cells -quiet spare_*]
set sums {0.0 0.0 0.0}
if {[llength $spares]} {
  with_output_to_variable rows { report_power -instances $spares }
  foreach line [split $rows "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
      set sums [lmap sum $sums value [lrange $line 0 2] {expr {$sum + $value}}]
    }
  }
}
puts [format "spare cells: %d, internal %.3e W, switching %.3e W, leakage %.3e W" [llength $spares] {*}$sums]
