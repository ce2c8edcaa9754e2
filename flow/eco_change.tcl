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

# PARASITICS, VIOLATIONS AND WIRE LENGTH
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_wires $spef
}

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
  dict set figures wire_length_um [wire_length]
  puts [format "eco: %s, failing endpoints %d setup and %d hold; %d slew, %d capacitance and %d fanout violations;\
    wire length %s um" $when [dict get $figures setup_endpoints] [dict get $figures hold_endpoints] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
    [dict get $figures wire_length_um]]
  report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_violations_$when.txt
  return $figures
}

proc failures {figures} {
  set count 0
  foreach key {setup_endpoints hold_endpoints slew capacitance fanout} {
    incr count [dict get $figures $key]
  }
  return $count
}

proc wire_length {} {
  set block [ord::get_db_block]
  set length 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return [format %.1f [expr {double($length) / [$block getDbUnitsPerMicron]}]]
}

# CELL STATES
# Each cell's master, place and signal nets, so that the cells and nets that a change touches can be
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

# PLACEMENT AND ROUTING OF A CHANGE
# Every cell that the change left alone is locked while the new and resized cells are legalized, and
# must stand where it stood. A net is routed again if its pins changed or one of its cells is new,
# resized, moved or removed. The change opens the incremental global route, and this closes it.
proc route_changes {block original summary round} {
  set reports $::env(REPORTS_DIR)
  set current [cell_states $block]
  set changed {}
  dict for {name state} $current {
    if {![dict exists $original $name] || [lindex $state 0] ne [lindex [dict get $original $name] 0]} {
      dict set changed $name 1
    }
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

  set placed [cell_states $block]
  set names {}
  set added 0
  set resized 0
  set removed 0
  set moved {}
  dict for {name state} $placed {
    if {![dict exists $original $name]} {
      incr added
      lappend names {*}[lindex $state 3]
      continue
    }
    set before [dict get $original $name]
    if {[lindex $state 0] ne [lindex $before 0]} {
      incr resized
    } elseif {[lrange $state 1 2] ne [lrange $before 1 2]} {
      lappend moved $name
    }
    if {$state ne $before} {
      lappend names {*}[lindex $state 3] {*}[lindex $before 3]
    }
  }
  dict for {name state} $original {
    if {![dict exists $placed $name]} {
      incr removed
      lappend names {*}[lindex $state 3]
    }
  }
  if {[llength $moved]} {
    error "eco: $round moved [llength $moved] cells that it left alone, such as [lrange $moved 0 4]"
  }
  set touched {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
  puts "eco: $round added $added cells, resized $resized and removed $removed; [llength $touched] nets to route again"
  puts $summary "${round}_cells_added $added\n${round}_cells_resized $resized\n${round}_cells_removed $removed"
  puts $summary "${round}_nets_rerouted [llength $touched]\n${round}_nets [join $touched { }]"

  # ROUTING
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
  set route_args [list -output_drc $reports/5_4_eco_drc_$round.rpt -verbose 1]
  foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    append_env_var route_args $variable $option 1
  }
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  detailed_route {*}$route_args

  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
    set repairs 0
    while {[check_antennas] && $repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr repairs
    }
  }
  check_antennas -report_file $reports/5_4_eco_antennas_$round.log
  if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted after the $round"
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # DESIGN RULES
  # The router's own report and a check of the filled layout must both be empty.
  drt::check_drc -output_file $reports/5_4_eco_drc_${round}_filled.rpt
  foreach {when report} [list routed $reports/5_4_eco_drc_$round.rpt filled $reports/5_4_eco_drc_${round}_filled.rpt] {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^violation type:} $text]
    puts "eco: $violations violations of the design rules after the $round, $when"
    puts $summary "${round}_drc_violations_$when $violations"
    if {$violations || [string trim $text] ne ""} {
      error "eco: $violations violations of the design rules in $report"
    }
  }
}

# START
# The release's layout is timed on the parasitics that its final stage extracted.
read_wires $::env(ECO_START_SPEF)
set start [report_violations start]
set summary [open $reports/5_4_eco.txt w]
dict for {key value} $start {
  puts $summary "start_$key $value"
}

# CHANGE
# The plan removes the dead gates, makes the new ones and connects them. A new gate takes the place
# of the removed gate that drove its output net, or else starts from the mean place of the cells on
# its nets, and the legalizer moves it from there.
remove_fillers
set original [cell_states $block]
set drivers {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set drivers [[$iterm getNet] getName] [list [$inst getName] [$inst getLocation] [$inst getOrient]]
    }
  }
}

global_route -start_incremental
source $::env(ECO_PLAN)

foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} continue
  set place {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $drivers [$net getName]]} {
      lassign [dict get $drivers [$net getName]] driver location orient
      if {[$block findInst $driver] eq "NULL"} {
        set place [list {*}$location $orient]
      }
    }
  }
  if {![llength $place]} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {!$count} {
      error "eco: new cell [$inst getName] is connected to nothing"
    }
    set place [list [expr {$x / $count}] [expr {$y / $count}] R0]
  }
  # The orientation turns the cell about its origin, so it is set ahead of the place.
  $inst setOrient [lindex $place 2]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
}

route_changes $block $original $summary change
extract_wires $::env(OBJECTS_DIR)/5_4_eco_changed.spef
set after [report_violations changed]
dict for {key value} $after {
  puts $summary "changed_$key $value"
}

# REPAIR
# Only where the changed layout fails. Sign-off's uncertainties are in the constraints, but the
# repair sees estimated wires on the nets that it changes, and a repair aimed at zero setup slack
# was left a fraction of a picosecond short once they were routed, so setup takes the flow's margin.
if {[failures $after]} {
  remove_fillers
  set original [cell_states $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 0 -verbose
  route_changes $block $original $summary repair
  extract_wires $::env(OBJECTS_DIR)/5_4_eco_repaired.spef
  set after [report_violations repaired]
  dict for {key value} $after {
    puts $summary "repaired_$key $value"
  }
  if {[failures $after]} {
    close $summary
    error "eco: the repaired layout still fails; see $reports/5_4_eco_violations_repaired.txt"
  }
} else {
  puts "eco: nothing fails, so nothing is repaired"
}
close $summary
write_db $results/5_route.odb
puts "eco: done in [expr {[clock seconds] - $started}] s"
