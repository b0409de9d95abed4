# Global placement at 12.0 ns
source flow/config.tcl
source flow/lp/config.tcl
source flow/load.tcl
read_db $build/6_scan.odb
source flow/rc.tcl
set clk_period $base_period
source flow/lp/flow_sdc.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set_dont_use [concat $dont_use $repeater_dont_use $flop_dont_use]

foreach driver [get_cells *u_drv_*] {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
}
source flow/anchors.tcl

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/7_global_place.odb
