# Power of a stage database at tt_025C_1v80 on the workload's SAIF
source flow/config.tcl
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
set corner tt_025C_1v80
source flow/load.tcl
set out $::env(POWER_OUT)

read_db $::env(POWER_DB)
source flow/rc.tcl

# Functional constraints at the workload's period
set clk_period $::env(POWER_PERIOD)
read_sdc $func_sdc

# A database with a tree has propagated clocks. Before the tree, the clk
# port drives every register over one net, so the clocks stay ideal there.
set clock_sinks [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$clock_sinks < 100} {
  set_propagated_clock [all_clocks]
  puts "clocks propagated, clk port drives $clock_sinks pins"
} else {
  puts "clocks ideal, clk port drives $clock_sinks pins"
}

# Parasitics
if {$::env(POWER_RC) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "parasitics estimated from $::env(POWER_RC)"

read_saif -scope weald_iov_tb/dut $::env(POWER_SAIF)

# Instance table
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
}
close $table
puts [format "instances_mw %.4f" [expr {$total * 1e3}]]
puts [format "total_mw %.4f" [expr {[lindex [sta::design_power $scene] 3] * 1e3}]]

# Annotated pins
# Every signal pin of a cell with a Liberty view counts, clock pins too.
# OpenSTA gives the pins of the free-running tree the clock's own rate, not
# the SAIF's, so they count as not annotated. Behind a clock gate the SAIF
# applies, which is what makes gating count.
set pins 0
set origins [dict create]
set missing [open $out/unannotated.txt w]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "saif"} { puts $missing "[get_full_name $pin] $origin" }
  }
}
close $missing
dict for {origin count} $origins { puts "origin $origin $count" }
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
if {$pins == 0} {
  puts "Error: no signal pins found"
  exit 1
}
puts [format "annotated pins %d of %d, %.2f" $annotated $pins [expr {100.0 * $annotated / $pins}]]

report_power -digits 4 > $out/report_power.txt
