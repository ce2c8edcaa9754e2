# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M7 to M9 whose M9 straps are the block's pins.
# The memories draw most of the block's power (19.3 of 24.4 mW in the workload run, 46.8 of 52 mW
# before their clocks were gated), so the M6 and M7 straps stand twice as close as the cells alone
# would need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) -pitch $::env(PDN_TOP_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) -pitch $::env(PDN_TOP_PITCH) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart and V8 cuts closer than the rules allow, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The memories' supply pins are M4 bars across their width; M5 straps over each macro join them to the
# core grid's M6 straps. M1 to M4 stay clear over the macros. The straps stand 0.54 um apart, so that
# each bar has a via every half micron: at 2.7 um the drop at a bank was 5.8%, against 3% allowed.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_32x46} -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
