# STAGE SUMMARY
# Slack at both corners together, the standard cells (taps, fill and decap aside) with their area and
# their share of SLVT.
proc stage_summary {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set fast 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
  set summary [open $path w]
  puts $summary [format "cells %d\nslvt_cells %d\nslvt_pct %.1f\ncell_area_um2 %.1f" \
    $cells $fast [expr {100.0 * $fast / $cells}] $area]
  puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\nhold_tns_ps %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  close $summary
  puts "summary: [string map {\n {, }} [string trim [read [set file [open $path]]]][close $file]]"
}
