# First session of the derivative's closing rounds from the second on
# (ECO_PREPARE_N in eco/eco.mk), on the round's input with its extracted
# parasitics at ss (ECO_SPEF), runs the round's edit scripts
# (ECO_PREPARE_EDITS): in the second round, stray antenna diodes go beside
# their nets' pins (flow/lp/close_diodes.tcl), the drivers of slow
# clock-tree nets to their loads (flow/lp/close_tree.tcl), and SRAM pin
# drivers within reach of their pins (flow/lp/close_drivers.tcl); the third
# round adds flow/lp/close_balance.tcl. The nets of every moved cell lose
# their wires and keep their global routes; the round's route step then
# draws them (eco/eco.mk), so that the round's extraction and its edits see
# the moved cells on routed wires. These edits have a session of their own:
# in the setup step, timing again after them stopped the session (EST-0104),
# and a setup step that started with nets on global routes alone stopped at
# its first edit in the same way.
source flow/config.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set tag [file tail [file dirname $output]]_prepare
source flow/load.tcl
read_db $input
source flow/rc.tcl
set block [ord::get_db_block]
set clk_period 12.0
set ::clock_tree_built 1
remove_fillers
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
read_sdc $func_sdc
read_sdc constraints/weald_iov_eco_func.sdc
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

# Cells and nets as routed
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  dict set before_pins [$net getName] [lsort $pins]
}

set route_adjustments {met1 0.35 met2 0.2 met3 0.1 met4 0.05}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# The round's edits (ECO_PREPARE_EDITS, comma-separated, from flow/lp.mk)
if {![info exists ::env(ECO_PREPARE_EDITS)] || $::env(ECO_PREPARE_EDITS) eq ""} {
  error "close prepare: ECO_PREPARE_EDITS names no edit script"
}
foreach script [split $::env(ECO_PREPARE_EDITS) ,] { source $script }

# Wires of changed nets: a pin gone, or a cell of the net moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} { dict set touched $name 1 }
}
set cleared 0
foreach net [$block getNets] {
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
    if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1 }
  }
  if {[dict exists $before_pins [$net getName]] && [dict get $before_pins [$net getName]] ne [lsort $pins]} { set changed 1 }
  if {!$changed || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
global_route -end_incremental
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
puts "close prepare: [dict size $touched] cells moved, wires of $cleared nets removed, $unguided nets without guides"
if {$unguided > 0} { error "close prepare: $unguided unrouted nets have no global route" }
check_placement -verbose
global_connect
write_db $output
