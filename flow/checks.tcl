proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_instances {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# MACROS
# Every macro stands at its planned site and orientation, fixed, inside the core, on the site grid, and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set boxes {}
  dict for {master slots} $::floorplan_slots {
    set names [macro_instances $master]
    if {[llength $names] != [llength $slots]} {
      lappend faults "$master: [llength $names] instances for [llength $slots] sites"
      continue
    }
    foreach name $names slot $slots {
      lassign $slot x y orientation
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set status [$inst getPlacementStatus]
      if {$status ni {FIRM LOCKED COVER}} {
        lappend faults "$name is $status, not fixed"
      }
      if {[$inst getOrient] ne $orientation} {
        lappend faults "$name faces [$inst getOrient], planned $orientation"
      }
      if {abs([microns [$box xMin]] - $x) > 0.5 || abs([microns [$box yMin]] - $y) > 0.5} {
        lappend faults "$name at [microns [$box xMin]] [microns [$box yMin]], planned $x $y"
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
      }
      if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "$name is off the site grid"
      }
      foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
          lappend faults "$name overlaps $other"
        }
      }
      lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed as planned"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid is one connected piece.
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] unconnected supply pins, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin connected"
}

# CONSTRAINTS
# No endpoint goes unconstrained.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints: check_setup found unconstrained or unclocked logic"
  }
  puts "constraints: check_setup clean"
}
