# Bad copies of the placed database for flow/check_floorplan.tcl, one a run:
# FAULT=swapped_pin has a_data[0] and b_data[0] trade places, and
# FAULT=rotated_sram turns SRAM 1 of row A to R180.
source flow/config.tcl
set fault $::env(FAULT)
file mkdir $build/faults
read_db $build/9_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
  swapped_pin {
    set a [lindex [[lindex [[$block findBTerm a_data\[0\]] getBPins] 0] getBoxes] 0]
    set b [lindex [[lindex [[$block findBTerm b_data\[0\]] getBPins] 0] getBoxes] 0]
    set a_x [expr {([$a xMin] + [$a xMax]) / 2.0 / $dbu}]
    set b_x [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
    place_pin -pin_name a_data\[0\] -layer $south_layer -location [list $b_x 0] -pin_size $south_pin_size -force_to_die_boundary
    place_pin -pin_name b_data\[0\] -layer $south_layer -location [list $a_x 0] -pin_size $south_pin_size -force_to_die_boundary
  }
  rotated_sram {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match u_queue_a.*1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
      }
    }
  }
  default { error "unknown fault $fault" }
}

write_db $build/faults/$fault.odb
