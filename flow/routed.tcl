source [file join [file dirname [info script]] summary.tcl]

# THRESHOLD VOLTAGE RECOVERY
# Repair at global route sizes cells on paths that already meet setup, and turns many to SLVT, which
# leaks about eight times as much as LVT. An SLVT cell whose worst path keeps enough setup slack goes
# back to its LVT twin, which has the same footprint, so placement and routes stay. The cells go in
# rounds, most slack first, and a cell that leaves its paths under the margin is put back.
proc slvt_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [$master getType] ne "CORE"} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    lappend cells $inst
  }
  return $cells
}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_threshold {block margin} {
  set db [ord::get_db]
  set before [llength [slvt_cells $block]]
  foreach spare {80 40 20 10 0} {
    set swapped {}
    foreach inst [slvt_cells $block] {
      if {[cell_slack $inst] < $margin + $spare} continue
      set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      if {$twin eq "NULL"} continue
      lappend swapped $inst [$inst getMaster]
      $inst swapMaster $twin
    }
    set restored 0
    foreach {inst master} $swapped {
      if {[cell_slack $inst] < $margin} {
        $inst swapMaster $master
        incr restored
      }
    }
    puts "vt: [expr {[llength $swapped] / 2 - $restored}] cells back to LVT with $spare ps over the margin,\
      $restored put back"
  }
  puts [format "vt: SLVT cells %d before, %d after; worst setup slack %.1f ps" $before \
    [llength [slvt_cells $block]] [worst_slack -max]]
}

recover_threshold [ord::get_db_block] $::env(RECOVERY_SETUP_MARGIN)

# TIMING AT GLOBAL ROUTE
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports/5_1_grt_paths.txt
stage_summary $reports/5_1_grt_summary.txt
