# Endpoint setup slacks at 12.0 ns on one database, from estimated or
# extracted parasitics (STEP_DB, STEP_RC placement | global_routing | spef,
# STEP_SPEF, STEP_TREE, STEP_OUT)
source flow/config.tcl
source flow/load.tcl
read_db $::env(STEP_DB)
source flow/rc.tcl
set rc $::env(STEP_RC)
if {$rc eq "spef"} {
  read_spef $::env(STEP_SPEF)
} else {
  estimate_parasitics -$rc
}
set clk_period 12.0
# Before the tree (STEP_TREE 0) clocks are ideal
set ::clock_tree_built [expr {[info exists ::env(STEP_TREE)] ? $::env(STEP_TREE) : 1}]
read_sdc $func_sdc
read_sdc constraints/weald_iov_eco_func.sdc

set out [open $::env(STEP_OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 3.0] {
  puts $out "[get_full_name [[$path_end path] pin]] [format %.4f [sta::time_sta_ui [$path_end slack]]]"
  incr count
}
close $out
if {$count == 0} { error "no endpoint within 3 ns" }
puts "setup step: $count endpoints written to $::env(STEP_OUT)"
