# SCAN CHAINS
# The trial chains were ordered before timing-driven placement moved the flops, so their links are
# long. They are stitched again by location on the legalized placement, which drops the buffers
# that placement put on the old links, and the placement is written for its check. The chains are
# ordered on the tree once it is built.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_chains.tcl]
stitch_chains $block $::env(REPORTS_DIR)/scan_chains_placed.tsv
puts "scan: [remove_idle_buffers $block] idle buffers removed"
write_def $::env(RESULTS_DIR)/3_5_place_dp.def

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the tree is routed on M5 and above, with 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Left on the clock net, the memories would get a tree of their own that clocks them well ahead of
# their registers. Their clock pins leave the net here and join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue

    # A memory behind its own clock gate stays on the gate's output: the gate itself is a sink of
    # the register tree, so the memory is clocked with the registers around it.
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins held back from the tree"
