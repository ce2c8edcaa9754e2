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
read_db $results/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if {![design_is_routed -verbose]} {
  error "eco: 5_3_fillcell.odb has nets that are not routed"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS AND VIOLATIONS
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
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

extract_wires $::env(OBJECTS_DIR)/5_4_eco_routed.spef
set before [report_violations routed]

# CELL STATES
# Each cell's master, site and signal nets, so that the cells and nets that the repair touches can be
# told from the rest.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# REPAIR MARGIN
# Sign-off's uncertainties are in the constraints, so the repair aims at zero slack. ECO_HOLD_MARGIN
# (ps) is there only to force the repair path in a test run.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {$hold_margin != 0} {
  puts "eco: hold margin $hold_margin ps, set by ECO_HOLD_MARGIN"
}
remove_fillers
set original [cell_states $block]

# MEMORY CLOCK GATES
# Every memory clock pin must arrive within the flops' window, because a memory clocked after the
# latest flop adds its lag to the hold that its inputs must cover. Each memory is clocked through a
# gate of its own, which synthesis maps at the smallest size, and the tree can leave a memory a few
# ps behind the latest flop at SS. Where a memory is less than the margin ahead of the latest flop,
# its gate takes the size that clocks it earliest. The arrivals are the slow corner's.
set memory_margin 3.0
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        dict lappend memory_gates [[$driver getInst] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
      if {![string match BUF* $master]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

proc latest_arrival {pins} {
  set latest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
  }
}
set latest_flop [latest_arrival $flop_pins]
set gates_resized 0
dict for {gate pins} $memory_gates {
  set memory_pins [get_pins $pins]
  set lag [expr {[latest_arrival $memory_pins] - $latest_flop}]
  if {$lag <= -$memory_margin} continue
  set cell [get_cells $gate]
  set best [get_property $cell ref_name]
  set best_lag $lag
  foreach master {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} {
    replace_cell $cell $master
    set trial [expr {[latest_arrival $memory_pins] - $latest_flop}]
    if {$trial < $best_lag} {
      set best $master
      set best_lag $trial
    }
  }
  replace_cell $cell $best
  puts [format "eco: %s clocks %s %.2f ps after the latest flop; as %s, %.2f ps" $gate [join $pins] $lag $best $best_lag]
  incr gates_resized [expr {$best_lag < $lag}]
}
puts "eco: $gates_resized memory clock gates resized"

# REPAIR
# The repair runs only where something fails. On a clean layout the repair would still pad hold
# paths that it judges too narrow for coupling, which no limit of the specification asks for.
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] +
  [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
if {$failing || $hold_margin != 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin 0 -hold_margin $hold_margin -verbose
}
set repaired [cell_states $block]

set added {}
set resized {}
set removed {}
set altered {}
dict for {name state} $repaired {
  if {![dict exists $original $name]} {
    lappend added $name
  } elseif {[lindex $state 0] ne [lindex [dict get $original $name] 0]} {
    lappend resized $name
  } elseif {$state ne [dict get $original $name]} {
    lappend altered $name
  }
}
dict for {name state} $original {
  if {![dict exists $repaired $name]} {
    lappend removed $name
  }
}
set buffers 0
foreach name $added {
  if {[regexp {^(BUF|HB)} [[[$block findInst $name] getMaster] getName]]} {
    incr buffers
  }
}
puts [format "eco: repair added %d cells (%d buffers), resized %d, removed %d, and moved or reconnected %d" \
  [llength $added] $buffers [llength $resized] [llength $removed] [llength $altered]]

set summary [open $reports/5_4_eco.txt w]
puts $summary "hold_margin_ps $hold_margin"
puts $summary "memory_gates_resized $gates_resized"
puts $summary [format "cells_added %d\nbuffers_added %d\ncells_resized %d\ncells_removed %d\ncells_moved_or_reconnected %d" \
  [llength $added] $buffers [llength $resized] [llength $removed] [llength $altered]]
dict for {key value} $before {
  puts $summary "routed_$key $value"
}

if {![llength $added] && ![llength $resized] && ![llength $removed] && ![llength $altered]} {
  puts "eco: nothing to repair; 5_route.odb is 5_3_fillcell.odb unchanged"
  puts $summary "nets_rerouted 0"
  close $summary
  file copy -force $results/5_3_fillcell.odb $results/5_route.odb
} else {

  # PLACEMENT OF THE CHANGED CELLS
  # Every other cell is locked, so that the legaliser moves only new and resized cells.
  set changed {}
  foreach name [concat $added $resized $altered] {
    dict set changed $name 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # TOUCHED NETS
  # A net is routed again if any of its cells is new, resized, moved or removed, or if its pins changed.
  set placed [cell_states $block]
  set names {}
  dict for {name state} $placed {
    if {![dict exists $original $name]} {
      lappend names {*}[lindex $state 3]
    } elseif {$state ne [dict get $original $name]} {
      lappend names {*}[lindex $state 3] {*}[lindex [dict get $original $name] 3]
    }
  }
  foreach name $removed {
    lappend names {*}[lindex [dict get $original $name] 3]
  }
  set touched {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
  }
  puts "eco: [llength $touched] nets to route again"
  puts $summary "nets_rerouted [llength $touched]"

  # ROUTING
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
  foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    append_env_var route_args $variable $option 1
  }
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0

  # A pin of a net that the repair left alone can be found without access (DRT-1231). The router
  # then takes every signal net again on the guides that it has.
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: a pin without access (DRT-1231); every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }

  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
    set round 0
    while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr round
    }
  }
  check_antennas -report_file $reports/5_4_eco_antennas.log
  if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted"
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # DESIGN RULES
  # The router's own report and a check of the filled layout must both be empty. A report with lines
  # that the count does not read stops the stage as well.
  drt::check_drc -output_file $reports/5_4_eco_drc_filled.rpt
  foreach {when report} [list routed $reports/5_4_eco_drc.rpt filled $reports/5_4_eco_drc_filled.rpt] {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type:} $text]
    puts "eco: $violations violations of the design rules, $when"
    puts $summary "drc_violations_$when $violations"
    if {$violations || [string trim $text] ne ""} {
      close $summary
      error "eco: $violations violations of the design rules in $report"
    }
  }

  extract_wires $::env(OBJECTS_DIR)/5_4_eco_repaired.spef
  set after [report_violations repaired]
  dict for {key value} $after {
    puts $summary "repaired_$key $value"
  }
  close $summary
  write_db $results/5_route.odb
}

puts "eco: done in [expr {[clock seconds] - $started}] s"
