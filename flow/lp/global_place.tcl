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
source flow/lp/anchors.tcl

# West ports
# The AXI4-Lite, reset and scan ports on the west edge pull the scheduler,
# descriptor and compare logic some 450 um west of the SRAM span's middle.
# Trial runs lp_west_free took the ports off their nets for global placement
# (LP_WEST_PORTS_FREE=1), which centred that logic but lengthened the wires
# that switch with the data, so the ports stay on their nets by default.
set west_ports {}
if {[info exists ::env(LP_WEST_PORTS_FREE)]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
    if {[[$bterm getBBox] xMin] > [$core xMin] || [$bterm getName] eq "clk"} continue
    lappend west_ports [list $bterm [$bterm getNet]]
    $bterm disconnect
  }
  puts "global placement: [llength $west_ports] west ports left out"
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach entry $west_ports {
  lassign $entry bterm net
  $bterm connect $net
}
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/7_global_place.odb
