source [file join [file dirname [info script]] checks.tcl]

# MACRO CLOCK PINS
# Each memory gets a clock buffer of its own beside its clock pins, driven by the net that feeds the
# nearest register leaf of its clock. The memory is then clocked with the registers around it, and
# the leaf keeps its load and slew.
set block [ord::get_db_block]
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A leaf counts if buffers alone lead back to the clock port: a leaf behind a clock gate or an odd
# number of inverters would change what the memory sees.
proc ungated_from {net port} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[$net getName] eq $port && !$inverted}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

# Leaf buffers whose nets reach registers, by their output pin.
proc leaf_buffers {block port} {
  set leaves {}
  set seen {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_from $net $port]} continue
    dict set leaves [$driver getInst] [pin_centre $driver]
  }
  return $leaves
}

set macros {}
foreach {iterm source} $::macro_clock_pins {
  dict lappend macros [$iterm getInst] $iterm
  dict set sources [$iterm getInst] $source
}
set leaves_of {}
set count 0
dict for {macro pins} $macros {
  set source [dict get $sources $macro]
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [leaf_buffers $block $source]
  }
  lassign [pin_centre [lindex $pins 0]] x y
  set best ""
  set best_distance 0
  dict for {leaf at} [dict get $leaves_of $source] {
    lassign $at leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no register leaf of $source for [$macro getName]"
  }

  # The buffer stands just outside the memory's edge that holds the pins; legalising finds its site.
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * [$block getDbUnitsPerMicron]}]
  } else {
    set x [expr {[$box xMax] + [$block getDbUnitsPerMicron]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s gets %s beside it, fed as %s, %.1f um away" [$macro getName] [$buffer getName] \
    [$best getName] [microns $best_distance]]
  incr count
}

global_connect
detailed_placement

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the built tree now gives.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN CHAINS ON THE TREE
# Hold repair comes next, so the chains are ordered on the built tree first.
source [file join [file dirname [info script]] scan_chains.tcl]
stitch_chains_on_tree $block $::env(REPORTS_DIR)/scan_chains.tsv
puts "scan: [remove_idle_buffers $block] idle buffers removed"
estimate_parasitics -placement

# SPARE FLOPS
# The tree builder refuses a dont_touch sink, so the spare flops stay free of it until the tree is
# built and their chains are stitched. Repair then buffers their shift links instead of resizing them.
source $::env(SPARE_PLAN)
foreach spare $::spare_cells {
  lassign $spare name master cluster kind
  if {$kind eq "flop"} {
    [$block findInst $name] setDoNotTouch 1
  }
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] summary.tcl]
stage_summary $::env(REPORTS_DIR)/4_cts_summary.txt
