# Repair on the routed database at one corner (ECO_CORNER: slow, fast,
# typical), rerouting only the nets that changed
#
# Repair before a second full routing did not hold: the new routing redrew
# the nets, and the repeaters sized on the old wires were overloaded (run
# route_repair). Here the routed wires stay, the changed nets alone are
# routed again, and each corner that sign-off judges gets its own session,
# since the generated clock's latency mixes corners in a shared one.
source flow/config.tcl
set role $::env(ECO_CORNER)
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80} $role]
set input [dict get {slow 13_route.odb fast 14_eco_slow.odb typical 15_eco_fast.odb} $role]
set output [dict get {slow 14_eco_slow.odb fast 15_eco_fast.odb typical 16_eco_typical.odb} $role]
# A later round names its own databases (ECO_INPUT, ECO_OUTPUT), its reports
# (ECO_TAG) and a script of edits made ahead of the repair (ECO_EDITS)
if {[info exists ::env(ECO_INPUT)]} { set input $::env(ECO_INPUT) }
if {[info exists ::env(ECO_OUTPUT)]} { set output $::env(ECO_OUTPUT) }
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : $role}]
source flow/load.tcl
read_db $build/$input
source flow/rc.tcl
set clk_period $base_period
set ::clock_tree_built 1
set_dont_use $hold_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extraction
# The kit's rules (max at ss, min at ff, nominal at tt) with its via
# resistances in ohms. extract_parasitics rewrites the router's patches in
# the database it reads, and the router then stopped on non-orthogonal
# wires, so the parasitics come from a session of their own.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max fast min typical nom} $role].calibre
set spef $build/reports/eco_$tag.spef
set extract_script $build/reports/eco_${tag}_extract.tcl
set file [open $extract_script w]
puts $file "read_db $build/$input"
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $rules"
puts $file "write_spef $spef"
close $file
exec openroad -exit -no_init -threads $threads $extract_script > $build/logs/eco_${tag}_extract.log 2>@1
read_spef $spef
# The constraints come after the parasitics: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks as it is read.
# Read before the parasitics, it picked a register by the estimated wires:
# at ff that register was 0.22 ns early against the extracted mean, and the
# scan_in hold checks showed -0.27 ns where -0.15 ns was the true figure.
read_sdc $func_sdc
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_${tag}_before.rpt

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set route_adjustments {met1 0.35 met2 0.2 met3 0.1 met4 0.05}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edits of a later round, on the routed database with its parasitics
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}

# Repair
# Slew, load and setup at the slow corner, hold at each. Delay cells are
# free for hold only, so they are barred again for the slow corner's
# repeaters. scan_en is let go for slew and hold, so the scan enable tree
# and the shift paths through SCD are repaired as well.
unset_case_analysis [get_ports scan_en]
if {$role eq "slow"} {
  set_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
}
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize
# Cells that the repair did not touch are locked, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# With the default reach, new cells that found no free site beside them
# were left overlapping (126 in run route_repair), so they may go 200 um.
# Should some still overlap, every cell is let move.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "route eco: $message, legalizing every cell"
  detailed_placement
  check_placement -verbose
}

# Wires of changed nets
# A net loses its wires when one of its cells is new, resized or moved, or
# abuts such a cell: the router stopped on pins without access points
# (DRT-1231) beside new cells on nets that kept their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(2.0 * $dbu)}]
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set neighbours [list $inst]
  if {[dict exists $rows [$box yMin]]} {
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x1 x2 other
      if {$x2 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach} { lappend neighbours $other }
    }
  }
  foreach neighbour $neighbours {
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
}
set cleared 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route eco: [llength $changed] cells new, resized or moved; wires of $cleared nets removed"
global_route -end_incremental -congestion_report_file $build/reports/eco_${tag}_congestion.rpt
if {![llength $changed]} {
  puts "route eco: nothing changed at $corner, routing kept"
  write_db $build/$output
  exit
}

# Routing of the changed nets
# Should the router still stop on a pin without access, every signal net
# loses its wires and is routed again within its kept guides.
set route_args [list -output_drc $build/reports/eco_${tag}_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "route eco: detailed_route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$route_args
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/reports/eco_${tag}_antennas.rpt

write_db $build/$output
