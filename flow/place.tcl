# Placement: SRAM pin drivers, design repair, legalization
source flow/config.tcl
source flow/load.tcl
read_db $build/8_scan_stitch.odb
source flow/rc.tcl
set clk_period $base_period
source flow/flow_sdc.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set offset [expr {round($driver_offset * $dbu)}]

# SRAM pin drivers
# Each u_drv_* cell of weald_sram_512x32 goes just outside the halo, facing
# its pin, so the pin sees the driver and a few microns of wire.
set drivers 0
foreach inst [$block getInsts] {
  if {![string match *u_drv_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set pin [lindex [lmap iterm [[$output getNet] getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
  if {$pin eq ""} { error "[$inst getName] drives no SRAM pin" }
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set sides [dict create \
    south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}] \
    west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  switch $side {
    south { set location [list [expr {$x - $width / 2}] [expr {[$macro_box yMin] - $halo - $offset - $height}]] }
    north { set location [list [expr {$x - $width / 2}] [expr {[$macro_box yMax] + $halo + $offset}]] }
    west  { set location [list [expr {[$macro_box xMin] - $halo - $offset - $width}] [expr {$y - $height / 2}]] }
    east  { set location [list [expr {[$macro_box xMax] + $halo + $offset}] [expr {$y - $height / 2}]] }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr drivers
}
puts "place: $drivers SRAM pin drivers at their pins"

# Repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10
global_connect

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/9_place.odb
