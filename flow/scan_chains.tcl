# CHAINS
proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that feeds a chain: the scan_in port's own net, or the output of the port's buffers.
proc chain_input {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Joins a chain's last output to scan_out: to the port's buffer if it has one, else to the port,
# whose tie to 0 in the RTL then goes.
proc chain_output {block chain net} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set driver [expr {$old eq "NULL" ? "NULL" : [$old getFirstOutput]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set pin [[$driver getInst] findITerm A]
    $pin disconnect
    $pin connect $net
    return
  }
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
}

# Joins each chain's flops from scan_in to scan_out in the order given, and writes the order file.
proc connect_chains {block chains table_path} {
  set table [open $table_path w]
  puts $table "chain\tposition\tinstance"
  set chain 0
  foreach flops $chains {
    set previous [chain_input $block $chain]
    set position 0
    foreach inst $flops {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      puts $table "$chain\t$position\t[$inst getName]"
      incr position
    }
    chain_output $block $chain $previous
    incr chain
  }
  close $table
  set lengths [lmap flops $chains {llength $flops}]
  puts "scan: [tcl::mathop::+ {*}$lengths] flops in [llength $chains] chains of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Cuts a list of flops into equal runs, one for each chain.
proc cut_chains {flops chains} {
  set count [llength $flops]
  set runs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend runs [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  }
  return $runs
}

# CHAINS BY LOCATION
# Flops are cut into as many bands from south to north as there are chains, with equal counts, and
# each chain runs west to east through its band, from scan_in to scan_out.
proc location_chains {block chains} {
  set flops [lmap inst [scan_flops $block] {list $inst {*}[flop_centre $inst]}]
  lmap band [cut_chains [lsort -real -index 2 $flops] $chains] {
    lmap flop [lsort -real -index 1 $band] {lindex $flop 0}
  }
}

proc stitch_chains {block table_path} {
  connect_chains $block [location_chains $block [llength [get_ports scan_in*]]] $table_path
}

# CHAINS ON THE CLOCK TREE
# A shift link meets hold most easily between flops of one leaf, where launch and capture share the
# whole clock path. Between leaves the link loses the OCV of the clock paths below their common
# driver, and the capturing flop must not be clocked later than the launching one. So the flops
# are taken in depth-first order of the built tree, the branches of each driver latest first by
# their flops' mean early arrival, and cut into equal chains. The flops of one leaf follow each other
# by the shortest next step.
# A chain whose first flop would lie east of its last has the upper levels of its part of the tree
# taken west to east instead, from the top down to the first depth that turns it round. The upper
# levels are taken by the x of their drivers, and where no depth turns the chain round, by the mean
# x of the chain's flops below them. A trunk buffer near the west edge can clock flops far east of
# it, so its own place may not tell where its branch lies.

# The clock drivers from a flop's clock pin back to the port, the port's side first.
proc clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set drivers [linsert $drivers 0 [$cell getName]]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $drivers
}

# The groups of flops that share a leaf, in depth-first order below a node of the tree. A branch whose
# depth is at most west_depth is ordered by its x (west_key driver or flops), a deeper one by its
# mean arrival, latest first. A driver's own flops count as a branch one level below it.
proc tree_order {node west_depth {west_key driver}} {
  global scan_tree
  set branches {}
  foreach child [dict get $scan_tree children $node] {
    if {[dict get $scan_tree depth $child] <= $west_depth} {
      if {$west_key eq "driver"} {
        lappend branches [list $child [dict get $scan_tree x $child]]
      } else {
        set below [flops_below $child]
        if {![llength $below]} continue
        lappend branches [list $child [expr {[tcl::mathop::+ {*}[lmap flop $below {lindex $flop 1}]] / [llength $below]}]]
      }
    } else {
      lappend branches [list $child [expr {-[dict get $scan_tree arrival $child]}]]
    }
  }
  set flops [dict get $scan_tree flops $node]
  if {[llength $flops]} {
    if {[dict get $scan_tree depth $node] < $west_depth} {
      set key [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    } else {
      set key [expr {-[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 3}]] / [llength $flops]}]
    }
    lappend branches [list "" $key]
  }
  set order {}
  foreach branch [lsort -real -index 1 $branches] {
    set child [lindex $branch 0]
    if {$child eq ""} {
      lappend order $flops
    } else {
      lappend order {*}[tree_order $child $west_depth $west_key]
    }
  }
  return $order
}

proc flops_below {node} {
  global scan_tree
  set flops [dict get $scan_tree flops $node]
  foreach child [dict get $scan_tree children $node] {
    lappend flops {*}[flops_below $child]
  }
  return $flops
}

# Flops of the groups in turn. Within a group each next flop is the nearest one left, starting from
# the one nearest the flop before, or from the westmost.
proc walk_groups {groups} {
  set order {}
  set here {}
  foreach group $groups {
    while {[llength $group]} {
      if {![llength $here]} {
        set next [lindex [lsort -real -index 1 $group] 0]
      } else {
        set next [lindex [lsort -real -index end [lmap flop $group {
          list {*}$flop [expr {abs([lindex $flop 1] - [lindex $here 0]) + abs([lindex $flop 2] - [lindex $here 1])}]
        }]] 0]
        set next [lrange $next 0 end-1]
      }
      set index [lsearch -exact -index 0 $group [lindex $next 0]]
      set group [lreplace $group $index $index]
      lappend order [lindex $next 0]
      set here [lrange $next 1 2]
    }
  }
  return $order
}

# Builds the tree of the given flops: the children and depth of each clock driver, its x, the flops
# on it with their place and early arrival, and the mean arrival of all flops below it.
proc build_scan_tree {flops} {
  global scan_tree
  set block [ord::get_db_block]
  set scan_tree {children {"" {}} flops {"" {}} depth {"" 0} x {} sum {} count {}}
  foreach inst $flops {
    set drivers [clock_drivers $inst]
    if {![llength $drivers]} {
      error "scan: [$inst getName] has no clock tree"
    }
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
    set parent ""
    foreach driver $drivers {
      if {![dict exists $scan_tree depth $driver]} {
        dict set scan_tree children $driver {}
        dict set scan_tree flops $driver {}
        dict set scan_tree sum $driver 0.0
        dict set scan_tree count $driver 0
        dict set scan_tree depth $driver [expr {[lsearch $drivers $driver] + 1}]
        dict set scan_tree x $driver [[[$block findInst $driver] getBBox] xMin]
        dict set scan_tree children $parent [linsert [dict get $scan_tree children $parent] end $driver]
      }
      dict set scan_tree sum $driver [expr {[dict get $scan_tree sum $driver] + $arrival}]
      dict set scan_tree count $driver [expr {[dict get $scan_tree count $driver] + 1}]
      set parent $driver
    }
    set flop [list $inst {*}[flop_centre $inst] $arrival]
    dict set scan_tree flops $parent [linsert [dict get $scan_tree flops $parent] end $flop]
  }
  dict for {node count} [dict get $scan_tree count] {
    dict set scan_tree arrival $node [expr {[dict get $scan_tree sum $node] / $count}]
  }
}

proc tree_chains {block chains} {
  global scan_tree
  build_scan_tree [scan_flops $block]
  set deepest [tcl::mathfunc::max {*}[dict values [dict get $scan_tree depth]]]
  set runs {}
  set turned 0
  foreach run [cut_chains [walk_groups [tree_order "" 0]] $chains] {
    set depth 0
    set order $run
    while {[east_to_west $order] && $depth < $deepest} {
      incr depth
      set order [run_order $run $depth]
    }
    if {[east_to_west $order]} {
      set depth 0
      while {[east_to_west $order] && $depth < $deepest} {
        incr depth
        set order [run_order $run $depth flops]
      }
    }
    if {[east_to_west $order]} {
      puts "scan: a chain of [llength $order] flops still runs east to west"
    } elseif {$depth} {
      incr turned
    }
    set y [expr {[tcl::mathop::+ {*}[lmap inst $order {lindex [flop_centre $inst] 1}]] / [llength $order]}]
    lappend runs [list $y $order]
  }
  puts "scan: [dict size [dict get $scan_tree count]] clock drivers, $turned chains turned west to east"

  # Chains are numbered from south to north by the mean y of their flops, as their pins are.
  lmap run [lsort -real -index 0 $runs] {lindex $run 1}
}

proc east_to_west {flops} {
  expr {[[[lindex $flops 0] getBBox] xMin] > [[[lindex $flops end] getBBox] xMin]}
}

# The order of one chain's flops alone, with the branches at depth west_depth and above west to east.
proc run_order {run west_depth {west_key driver}} {
  global scan_tree
  set kept $scan_tree
  set members {}
  foreach inst $run {
    dict set members $inst 1
  }
  dict for {node flops} [dict get $scan_tree flops] {
    set inside {}
    foreach flop $flops {
      if {[dict exists $members [lindex $flop 0]]} {
        lappend inside $flop
      }
    }
    dict set scan_tree flops $node $inside
  }
  set order [walk_groups [tree_order "" $west_depth $west_key]]
  set scan_tree $kept
  return $order
}

proc stitch_chains_on_tree {block table_path} {
  connect_chains $block [tree_chains $block [llength [get_ports scan_in*]]] $table_path
}

# Buffers that repair put on the old links drive nothing once the chains are stitched again. Spare
# buffers drive nothing either, but they are dont_touch and stay.
proc remove_idle_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}
