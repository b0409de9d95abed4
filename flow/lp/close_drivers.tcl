# SRAM pin drivers beyond reach of their pins, in the first session of the
# derivative's closing rounds from the second on (flow/lp/close_prepare.tcl)
#
# The floorplan and placement check (flow/check_floorplan.tcl, item
# pin_drivers) wants each u_drv_* cell within 30 um of the SRAM pin that it
# drives. The second attempt's placement left three at up to 35.8 um, which
# the first round's check found. Such a driver goes 20 um out from the SRAM
# edge that holds its pin, in line with the pin, and is legalized there with
# every other cell held.

source flow/lp/clock.tcl
set drv_block [ord::get_db_block]
set drv_dbu [$drv_block getDbUnitsPerMicron]
set drv_log [open $build/reports/close_drivers_$tag.txt w]
set drv_moved {}
foreach inst [$drv_block getInsts] {
  if {![string match *u_drv_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set sram [$load getInst]
      if {![[$sram getMaster] isBlock]} continue
      set pin [$load getBBox]
      set box [$inst getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set distance [expr {(abs($px - ([$box xMin] + [$box xMax]) / 2) + abs($py - ([$box yMin] + [$box yMax]) / 2)) / double($drv_dbu)}]
      if {$distance <= 30.0} continue
      set edge [$sram getBBox]
      set out [expr {round(20.0 * $drv_dbu)}]
      set sides [list \
        [list [expr {abs($px - [$edge xMin])}] [expr {[$edge xMin] - $out}] $py] \
        [list [expr {abs($px - [$edge xMax])}] [expr {[$edge xMax] + $out}] $py] \
        [list [expr {abs($py - [$edge yMin])}] $px [expr {[$edge yMin] - $out}]] \
        [list [expr {abs($py - [$edge yMax])}] $px [expr {[$edge yMax] + $out}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] _ x y
      $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      lappend drv_moved [list $inst $load $distance]
    }
  }
}
if {[llength $drv_moved]} {
  legalize_only $drv_block [lmap entry $drv_moved {lindex $entry 0}]
}
foreach entry $drv_moved {
  lassign $entry inst load before
  set pin [$load getBBox]
  set box [$inst getBBox]
  set after [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)) / double($drv_dbu)}]
  puts $drv_log [format "%s: %.1f um from %s/%s, %.1f um after the move" [$inst getName] $before [[$load getInst] getName] [[$load getMTerm] getName] $after]
}
puts $drv_log "[llength $drv_moved] SRAM pin driver(s) moved"
close $drv_log
puts "close drivers: [llength $drv_moved] SRAM pin driver(s) moved toward their pins"
