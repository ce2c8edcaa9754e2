read_db $::env(RESULTS_DIR)/6_final.odb
set abstract $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $abstract

# HEADER
# The writer's own first line names the tool and its version. It is replaced by one that names the
# make target and this script, so that the committed view changes only with the layout.
set channel [open $abstract]
set text [read $channel]
close $channel
regsub {^#[^\n]*\n} $text {} text
set channel [open $abstract w]
puts -nonewline $channel "# Abstract of $::env(DESIGN_NAME), written by make views with flow/abstract.tcl from the\
  routed layout.\n$text"
close $channel
