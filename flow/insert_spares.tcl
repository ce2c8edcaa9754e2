# SPARE CELLS
# The plan from flow/spares.py gives each spare its master, cluster, kind, location and tie net. The
# cells are placed where the plan puts them, and legalization finds their sites.
source $::env(SPARE_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock net that the tree builder buffers: the clk port's own net, or its port buffer's output.
set clock [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach term [$clock getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1} break
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} break
  set clock [[$buffer findITerm Y] getNet]
}
set enable [[$block findBTerm scan_en] getNet]

# INSTANCES AND TIE NETS
set count 0
set area 0.0
foreach spare $::spare_cells {
  lassign $spare name master_name cluster kind x y orientation tie
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED

  set net [$block findNet $tie]
  if {$net eq "NULL"} {
    if {[$block findInst $tie] ne "NULL"} {
      error "spares: tie net $tie is named like an instance, which a netlist reader refuses"
    }
    set net [odb::dbNet_create $block $tie]
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$kind eq "tie"} {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    } elseif {$kind eq "flop"} {
      # SI is left for the chain stitcher.
      switch -- $pin {
        D { $iterm connect $net }
        CLK { $iterm connect $clock }
        SE { $iterm connect $enable }
      }
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }

  # The tree builder refuses a dont_touch sink, so the flops are marked once the tree is built.
  if {$kind ne "flop"} {
    $inst setDoNotTouch 1
  }
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
global_connect

# TIE NETS
# A dont_touch net takes no new pin, so the nets are marked once every spare is on them.
foreach spare $::spare_cells {
  lassign $spare name master_name cluster kind x y orientation tie
  if {$kind ne "tie"} continue
  set net [$block findNet $tie]
  if {[$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] < 2} {
    error "spares: tie net $tie has no driver or no load"
  }
  $net setDoNotTouch 1
}
puts [format "spares: %d cells placed, %.2f um2, clocked from %s" $count $area [$clock getName]]
