# TRIAL PLACEMENT
# The pins are fixed with the floorplan, so the flow places nothing before this step; the chains are
# ordered on a quick placement of their own, which the timing-driven placement then replaces. They are
# stitched again on the legalized placement, before the clock tree.
set block [ord::get_db_block]
global_placement -density [place_density_with_lb_addon]

source [file join [file dirname [info script]] scan_chains.tcl]
stitch_chains $block $::env(REPORTS_DIR)/scan_chains_trial.tsv
