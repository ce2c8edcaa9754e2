foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# CONSTRAINTS
# The model is timed without the input drivers: they would be counted into every arc from a port, and
# the user of the block gives its own. The case analysis on ports goes too, because a port held
# constant gets no arc. With scan_en free, the one model carries its setup and hold beside the
# functional and scan-chain arcs, and the block's user holds scan_en at each mode's level.
# The derates and the clock uncertainty go as well: the chip applies its own OCV and uncertainty to
# the model's arcs, and would count the block's a second time.
set source [open $::env(VIEW_SDC)]
set model_sdc $::env(VIEW_DIR)/logs/model_$::env(VIEW_CORNER).sdc
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  set command [string trim $line]
  if {[regexp {^(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $command] ||
      [regexp {^set_case_analysis\M.*\[get_ports\M} $command]} {
    continue
  }
  puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
set model ${stem}_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $model

# HEADER
# The writer's own first line names the tool and its version. It is replaced by one that names the
# make target and this script, so that the committed view changes only with the layout.
set channel [open $model]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*\*/\n} $text {} text
set channel [open $model w]
puts -nonewline $channel "/* Timing model of $::env(DESIGN_NAME) at corner $::env(VIEW_CORNER),\
  written by make views with flow/timing_model.tcl from the routed layout. */\n$text"
close $channel
