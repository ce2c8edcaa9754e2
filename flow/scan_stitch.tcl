# TRIAL PLACEMENT
# The pins are fixed with the floorplan, so the flow places nothing before this step; the chains are
# ordered on a quick placement of their own, which the timing-driven placement then replaces.
set block [ord::get_db_block]
global_placement -density [place_density_with_lb_addon]

# CHAINS
# Flops are cut into as many bands from south to north as there are chains, with equal counts, and
# each chain runs west to east through its band, from scan_in to scan_out.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -real -index 2 $flops]
set chains [llength [get_ports scan_in*]]
set count [llength $flops]

set table [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $table "chain\tposition\tinstance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach flop [lsort -real -index 1 [lrange $flops $first $last]] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $table "$chain\t$position\t[$inst getName]"
    incr position
  }

  # scan_out is tied low in the RTL: the tie goes, and the chain's last output drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
}
close $table
puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
