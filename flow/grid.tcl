# START
# The routed database, not its DEF: the DEF read back gives the same shapes but extracts to other
# resistances (a clock leaf of revision D at 59.4 ps of slew in place of 56.0).
read_db $::env(GRID_START)
set block [ord::get_db_block]

# OLD STRAPS
# Only the M8 and M9 straps, the V7 and V8 cuts and the supply pins on M9 go. A via array is taken
# off by its cut layer, so the M7 straps under it stay whole.
set removed [dict create M8 0 M9 0 V7 0 V8 0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers {}
        foreach shape [$via getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
        foreach cut {V7 V8} {
          if {$cut in $layers} {
            dict incr removed $cut
            odb::dbSBox_destroy $box
            break
          }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          dict incr removed $layer
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
puts "removed: $removed"
dict for {layer count} $removed {
  if {$count == 0} {
    error "the start layout has no $layer shape on its supplies"
  }
}

# NEW STRAPS
# The grid below M8 is read as it stands, so its M7 straps take the V7 cuts of the new M8 straps. The
# offset is the floorplan's, so the straps keep their centres where the pitch allows.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name routed -existing
add_pdn_connect -grid routed -layers {M7 M8}

define_pdn_grid -name top -voltage_domains CORE -pins M9
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $::env(GRID_${layer}_WIDTH) -spacing $::env(GRID_${layer}_SPACING) \
    -pitch $::env(GRID_TOP_PITCH) -offset 4.0
}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# RESULTS
# No cell changes, so the netlist is the start's, and the frozen check holds the layout to it.
set results $::env(GRID_RESULTS)
write_def $results/6_final.def
write_db $results/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
