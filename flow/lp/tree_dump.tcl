# Clock leaves of a database for the tree picture (TREE_DB, TREE_DUMP):
# die, SRAM outlines, and each clock net that reaches flops with its driver
# and sinks, in um
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TREE_DUMP) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "sram [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}
proc center {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[[$inst getMaster] getName] [center [$inst getBBox]]"
    } elseif {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      lappend sinks {*}[center [$iterm getBBox]]
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  puts $out "leaf $driver $sinks"
}
close $out
