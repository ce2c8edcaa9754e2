# SCAN FLOPS
# Every rising-edge flop becomes the scan flop of the same drive and threshold. The kit's DFFHQN and
# SDFH both store the inverse of D on QN, so the function is kept while scan_en is low.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive threshold]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable
  $twin setOrient $orientation
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low; in shift they must open on scan_en too.
set retied 0
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $gates {
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $enable} continue
  $pin disconnect
  $pin connect $enable
  incr retied
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

set left [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match DLL* $master] && ![string match DHL* $master]} continue
  set name "[$inst getName] ($master)"
}]
if {[llength $left]} {
  error "scan: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}
puts "scan: $swapped flops swapped, $retied clock gates joined to scan_en"
global_connect
