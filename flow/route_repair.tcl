# Repair on the routed database with extracted parasitics, at one corner
# (REPAIR_CORNER: slow, then fast)
# Routed wires ran up to 2.4 times their placement estimate, so slew, load
# and hold are repaired again here against the kit's extraction rules. The
# design is then routed a second time by the global and detailed route
# stages, since incremental routing of the changed nets stopped on pins
# without access points (DRT-1231) beside the new cells.
source flow/config.tcl
set role $::env(REPAIR_CORNER)
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $role]
set input [dict get {slow 13_route.odb fast 14_repair_slow.odb} $role]
set output [dict get {slow 14_repair_slow.odb fast 15_repair_fast.odb} $role]
source flow/load.tcl
read_db $build/$input
source flow/rc.tcl
set clk_period $base_period
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Extraction
# Max RC at ss and min RC at ff, with the kit's via resistances in ohms.
# extract_parasitics rewrites the router's patches in the database it
# reads, and the router then stopped on non-orthogonal wires, so the
# parasitics come from a session of their own.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max fast min} $role].calibre
set spef $build/reports/route_repair_$role.spef
set extract_script $build/reports/route_repair_${role}_extract.tcl
set file [open $extract_script w]
puts $file "read_db $build/$input"
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
}
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $rules"
puts $file "write_spef $spef"
close $file
exec openroad -exit -no_init -threads $threads $extract_script > $build/logs/route_repair_${role}_extract.log 2>@1
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build/reports/route_repair_${role}_before.rpt

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# scan_en is let go for slew and hold, so the scan enable tree and the
# shift paths through SCD are repaired as well.
unset_case_analysis [get_ports scan_en]
if {$role eq "slow"} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
if {$role eq "slow"} {
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
}
global_connect

# Legalize
# Cells held LOCKED around the legalizer left 126 overlaps beside the new
# buffers, so every cell may move.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Wires
# After the slow corner's repair the nets of new, resized and moved cells
# lose their wires, so the fast corner's extraction does not read stale
# ones. After the fast corner's, every signal net loses its wires for the
# second routing.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set touched 0
  if {$role eq "fast"} {
    set touched 1
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "route repair: wires of $cleared nets removed"

write_db $build/$output
