# Cells beside tie cells, after routing
# The routed stage's antenna repair places diodes without the tie cells'
# padding, and the closing rounds' legalization then stops on the padding
# check (DPL-0011). Each cell within a site of a conb_1 is legalized again
# with the rest held, and its nets are routed again.
source flow/config.tcl
source flow/load.tcl
read_db $build/13_route.odb
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.46 * $dbu)}]

set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { lappend ties [$inst getBBox] }
}
set crowded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
  set box [$inst getBBox]
  foreach tie $ties {
    if {[$box yMin] != [$tie yMin]} continue
    if {[$box xMax] > [$tie xMin] - $site && [$box xMin] < [$tie xMax] + $site} {
      lappend crowded $inst
      break
    }
  }
}
puts "route padding: [llength $crowded] cells within a site of a tie cell"

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $crowded $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set cleared 0
foreach inst $crowded {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
puts "route padding: wires of $cleared nets removed"

detailed_route -output_drc $build/reports/13_route_padding_drc.rpt -verbose 1
check_antennas -report_file $build/reports/13_route_padding_antennas.rpt

write_db $build/13_route_padding.odb
