# CHAINS
# Flops are cut into as many bands from south to north as there are chains, with equal counts, and
# each chain runs west to east through its band, from scan_in to scan_out.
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
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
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

proc stitch_chains {block table_path} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[flop_centre $inst]]
    }
  }
  set flops [lsort -real -index 2 $flops]
  set chains [llength [get_ports scan_in*]]
  set count [llength $flops]

  set table [open $table_path w]
  puts $table "chain\tposition\tinstance"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [chain_input $block $chain]
    set position 0
    foreach flop [lsort -real -index 1 [lrange $flops $first $last]] {
      set inst [lindex $flop 0]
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
  }
  close $table
  puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
}

# Buffers that repair put on the old links drive nothing once the chains are stitched again.
proc remove_idle_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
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
