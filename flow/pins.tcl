proc pin_names {ports} {
  lmap port $ports { get_name $port }
}

# Ports of a bus, lowest bit first.
proc bus_bits {pattern} {
  lsort -dictionary [pin_names [get_ports $pattern]]
}

proc edge_span {low high} {
  format "%.3f-%.3f" $low $high
}

set block [ord::get_db_block]

if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  # PINS FROM THE TABLE
  # Every pin goes back to the place that the level's table holds, fixed, so that the chip's wires to it
  # stay as they are. The table is kept by hand and never regenerated from a new layout.
  set table [open $::env(PIN_TABLE)]
  set lines [lsearch -all -inline -not -regexp [split [string trim [read $table]] "\n"] {^#}]
  close $table
  set columns [split [lindex $lines 0] "\t"]
  foreach column {pin layer edge x y width height} {
    if {$column ni $columns} {
      error "pins: $::env(PIN_TABLE) has no column $column"
    }
  }

  set die [$block getDieArea]
  set listed {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
      error "pins: unreadable line in $::env(PIN_TABLE): $line"
    }
    foreach column $columns value $fields {
      set row($column) $value
    }
    set bterm [$block findBTerm $row(pin)]
    if {$bterm eq "NULL"} {
      error "pins: $row(pin) of the pin table is not a port"
    }
    place_pin -pin_name $row(pin) -layer $row(layer) -location [list $row(x) $row(y)] \
      -pin_size [list $row(width) $row(height)]
    lappend listed $row(pin)

    # A table made for another outline puts its pins off the edges of this one.
    set box [$bterm getBBox]
    set on_edge [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    if {![dict exists $on_edge $row(edge)] || ![dict get $on_edge $row(edge)]} {
      error "pins: $row(pin) does not reach the $row(edge) edge of the die"
    }
  }

  set missing [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $listed} continue
    $bterm getName
  }]
  if {[llength $missing]} {
    error "pins: ports without a row in $::env(PIN_TABLE): $missing"
  }
} else {
  # PINS BY INTERFACE
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_low [expr {[$core yMin] / double($dbu)}]
  set core_high [expr {[$core yMax] / double($dbu)}]
  set middle [expr {($core_low + $core_high) / 2}]
  set pitch 0.6                ;# room per grouped pin along the edge (um)

  # CLOCK
  # The clock enters at the middle of the west edge, so the tree reaches north and south alike.
  set_io_pin_constraint -pin_names clk -region left:[edge_span [expr {$middle - 0.1}] [expr {$middle + 0.1}]]

  # SAMPLE AND CONFIGURATION INPUT
  # The input word is split round the clock pin: the low half and the controls below it, the high half above.
  set data [bus_bits in_data*]
  set half [expr {[llength $data] / 2}]
  set low_half [concat [lreverse [lrange $data 0 [expr {$half - 1}]]] [bus_bits in_type*] [pin_names [get_ports {in_valid scan_en rst_n}]]]
  set high_half [lrange $data $half end]
  set west_low [expr {$middle - 1 - $pitch * [llength $low_half]}]
  set west_high [expr {$middle + 1 + $pitch * [llength $high_half]}]
  foreach {pins low high} [list $low_half $west_low [expr {$middle - 0.5}] $high_half [expr {$middle + 0.5}] $west_high] {
    set_io_pin_constraint -pin_names $pins -group -order
    set_io_pin_constraint -pin_names $pins -region left:[edge_span $low $high]
  }

  # BEAM OUTPUT AND STATUS
  set east [concat [pin_names [get_ports {beam_valid beam_first stat_*}]] [bus_bits beam_i*] [bus_bits beam_q*]]
  set east_low [expr {$middle - $pitch * [llength $east] / 2}]
  set east_high [expr {$middle + $pitch * [llength $east] / 2}]
  set_io_pin_constraint -pin_names $east -group -order
  set_io_pin_constraint -pin_names $east -region right:[edge_span $east_low $east_high]

  # SCAN CHAINS
  # Chain c runs west to east through the c-th of sixteen bands from the south, so its ports sit in that
  # band. Where a band meets the grouped pins, its port moves to a window of its own just beyond them,
  # nearest chains first, because place_pins gives each slot of the edge to one constraint only.
  proc scan_windows {bands taken_low taken_high} {
    set windows {}
    set below 0
    set above 0
    foreach {low high} $bands {
      if {$high < $taken_low || $low > $taken_high} {
        lappend windows [list $low $high]
      } elseif {$low + $high < $taken_low + $taken_high} {
        lappend windows below
        incr below
      } else {
        lappend windows above
      }
    }
    set result {}
    foreach window $windows {
      if {$window eq "below"} {
        incr below -1
        set window [list [expr {$taken_low - 1.2 - $below}] [expr {$taken_low - 0.6 - $below}]]
      } elseif {$window eq "above"} {
        set window [list [expr {$taken_high + 0.6 + $above}] [expr {$taken_high + 1.2 + $above}]]
        incr above
      }
      lappend result [edge_span {*}$window]
    }
    return $result
  }

  set chains [llength [get_ports scan_in*]]
  set band [expr {($core_high - $core_low) / $chains}]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend bands [expr {$core_low + ($chain + 0.2) * $band}] [expr {$core_low + ($chain + 0.8) * $band}]
  }
  foreach chain [lsort -integer [lmap port [get_ports scan_in*] { regsub {.*\[(\d+)\]} [get_name $port] {\1} }]] \
      west [scan_windows $bands $west_low $west_high] east [scan_windows $bands $east_low $east_high] {
    set_io_pin_constraint -pin_names "scan_in\[$chain\]" -region left:$west
    set_io_pin_constraint -pin_names "scan_out\[$chain\]" -region right:$east
  }

  # PLACEMENT
  # North and south stay free of signal pins, so that engines can be stacked.
  place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:* -min_distance 0.192 -corner_avoidance 2
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "pins: not placed: $unplaced"
}
