foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set stem $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# CONSTRAINTS
# The model is timed without the input drivers: they would be counted into every arc from a port, and
# the user of the block gives its own.
set source [open $::env(VIEW_SDC)]
set model_sdc $::env(VIEW_DIR)/logs/model_$::env(VIEW_CORNER).sdc
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) ${stem}_$::env(VIEW_CORNER).lib
