source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# DESIGN AND CORNERS
source_env_var_if_exists PLATFORM_TCL
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if {![design_is_routed -verbose]} {
  error "eco: the start database has nets that are not routed"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS AND VIOLATIONS
proc read_wires {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_violations {when} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      dict set figures ${corner}_${check}_ps [format %.1f [worst_slack -corner $corner -$side]]
      dict set figures ${corner}_${check}_tns_ps [format %.1f [total_negative_slack -corner $corner -$side]]
    }
    puts [format "eco: %s, %s setup %s ps (tns %s), hold %s ps (tns %s)" $when $corner \
      [dict get $figures ${corner}_setup_ps] [dict get $figures ${corner}_setup_tns_ps] \
      [dict get $figures ${corner}_hold_ps] [dict get $figures ${corner}_hold_tns_ps]]
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  puts [format "eco: %s, failing endpoints %d setup and %d hold; %d slew, %d capacitance and %d fanout violations" \
    $when [dict get $figures setup_endpoints] [dict get $figures hold_endpoints] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_violations_$when.txt
  return $figures
}

# The worst slew of the given pins, or of every pin.
proc worst_slew {{pins {}}} {
  if {![llength $pins]} {
    set pins [get_pins -hierarchical *]
  }
  set worst 0
  set where ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# CELL, PIN AND WIRE STATES
# Each cell's master and place, each signal net's pins, and each routed net's wire as its encoded
# path, so that what the change touched can be told from the rest.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc wire_paths {block} {
  set paths {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set paths [$net getName] {}
      continue
    }
    set path {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend path [$wire getOpcode $index] [$wire getCoord $index]
    }
    dict set paths [$net getName] $path
  }
  return $paths
}

# Names of the dictionary's keys whose values differ from the other's, or that only one of them has.
proc differing {before after} {
  set names {}
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      lappend names $name
    }
  }
  dict for {name value} $before {
    if {![dict exists $after $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# START
# Base B's layout is timed on the parasitics that its final stage extracted. Its worst slew at the
# slow corner bounds every net that the change touches.
read_wires $::env(ECO_START_SPEF)
set start [report_violations start]
lassign [worst_slew] slew_bound slew_bound_pin
puts [format "eco: start, worst slew %.1f ps at %s" $slew_bound $slew_bound_pin]
set summary [open $reports/5_4_eco.txt w]
dict for {key value} $start {
  puts $summary "start_$key $value"
}
puts $summary [format "start_worst_slew_ps %.1f" $slew_bound]

# CHANGE
# The plan clears dont_touch on the mapped spares, cuts their inputs from the tie nets and connects
# them. Fill stays, and no cell is placed again.
set cells_before [cell_states $block]
set pins_before [net_pins $block]
set wires_before [wire_paths $block]

global_route -start_incremental
source $::env(ECO_PLAN)

set changed_cells [differing $cells_before [cell_states $block]]
if {[llength $changed_cells]} {
  error "eco: the plan added, removed, resized or moved [llength $changed_cells] cells, such as\
    [lrange $changed_cells 0 4]"
}
set touched [differing $pins_before [net_pins $block]]
set planned {}
set file [open $::env(ECO_PLAN_SUMMARY)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "nets"} {
    set planned [lsort [lrange $line 1 end]]
  }
}
close $file
if {$touched ne $planned} {
  error "eco: the change touched the nets {$touched}, and the plan counted {$planned}"
}

foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again: $touched"
puts $summary "nets_touched [llength $touched]\nnets $touched"

# ROUTING
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  append_env_var route_args $variable $option 1
}
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
detailed_route {*}$route_args
if {![design_is_routed -verbose]} {
  error "eco: nets are left unrouted"
}

# An antenna fault would need a diode, which is a new cell, so it stops the stage.
set antennas [check_antennas -report_file $reports/5_4_eco_antennas.log]
if {$antennas} {
  error "eco: $antennas antenna violations; see $reports/5_4_eco_antennas.log"
}
global_connect

# DESIGN RULES
# The router's own report and a check of the whole layout must both be empty.
drt::check_drc -output_file $reports/5_4_eco_drc_checked.rpt
foreach report [list $reports/5_4_eco_drc.rpt $reports/5_4_eco_drc_checked.rpt] {
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^violation type:} $text]
  puts "eco: $violations violations of the design rules in [file tail $report]"
  if {$violations || [string trim $text] ne ""} {
    error "eco: $violations violations of the design rules in $report"
  }
}
puts $summary "drc_violations 0"

# REROUTED NETS
# The router may also move the wires of neighbouring nets. Any net outside the plan whose wire
# changed stops the stage: such nets would have to be held as special nets in a scratch session.
set rerouted [differing $wires_before [wire_paths $block]]
set others {}
foreach name $rerouted {
  if {$name ni $touched} {
    lappend others $name
  }
}
puts "eco: [llength $rerouted] nets with new wires, [llength $others] of them outside the plan"
puts $summary "nets_rerouted [llength $rerouted]"
if {[llength $others]} {
  close $summary
  error "eco: the router changed the wires of [llength $others] nets that the plan left alone, such as\
    [lrange $others 0 9]"
}
set changed_cells [differing $cells_before [cell_states $block]]
if {[llength $changed_cells]} {
  close $summary
  error "eco: routing changed [llength $changed_cells] cells, such as [lrange $changed_cells 0 4]"
}
puts $summary "cells_added 0\ncells_removed 0\ncells_resized 0\ncells_moved 0"

# TIMING
# Repair is not run: it would add or resize cells. A failing endpoint stops the stage with the
# endpoints listed, and a repair from spare cells alone becomes a planned step of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_changed.spef
read_wires $::env(OBJECTS_DIR)/5_4_eco_changed.spef
set after [report_violations changed]
dict for {key value} $after {
  puts $summary "changed_$key $value"
}
set failing 0
foreach key {setup_endpoints hold_endpoints slew capacitance fanout} {
  incr failing [dict get $after $key]
}
if {$failing} {
  report_checks -path_delay min_max -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format end \
    > $reports/5_4_eco_failing.txt
  close $summary
  puts [exec cat $reports/5_4_eco_failing.txt]
  error "eco: the changed layout fails; see $reports/5_4_eco_failing.txt and\
    $reports/5_4_eco_violations_changed.txt"
}

# SLEW OF THE TOUCHED NETS
set worst_touched 0
foreach name $touched {
  set net [get_nets -quiet $name]
  if {![llength $net]} continue
  lassign [worst_slew [get_pins -of_objects $net]] slew pin
  puts [format "eco: slew of %s %.1f ps at %s" $name $slew $pin]
  if {$slew > $slew_bound} {
    close $summary
    error [format "eco: %s ends with a slew of %.1f ps at %s, above base B's worst of %.1f ps" \
      $name $slew $pin $slew_bound]
  }
  set worst_touched [expr {max($worst_touched, $slew)}]
}
puts $summary [format "touched_worst_slew_ps %.1f" $worst_touched]

close $summary
write_db $results/5_route.odb
puts "eco: done in [expr {[clock seconds] - $started}] s"
