# Worst setup of each reset's assertion paths on one database at one corner,
# func mode at 12.0 ns (PROBE_ODB, CORNER, PROBE_SPEF, PROBE_REPORT), and
# again after the cell swaps of PROBE_SWAP (instance and cell pairs)
source flow/config.tcl
set corner $::env(CORNER)
source flow/load.tcl
read_db $::env(PROBE_ODB)
source flow/rc.tcl
set ::clock_tree_built 1
set clk_period 12.0

# Without PROBE_SPEF, placement estimates
proc parasitics {} {
  if {[info exists ::env(PROBE_SPEF)]} { read_spef $::env(PROBE_SPEF) } else { estimate_parasitics -placement }
}
parasitics
read_sdc $func_sdc
read_sdc constraints/weald_iov_eco_func.sdc
parasitics

proc figures {report when} {
  foreach sync {u_core_rst_sync u_axil_rst_sync} {
    lassign [dict get $::reset_assertion_stages $sync] stage async_pins data_pins
    set outputs [get_pins -of_objects [get_cells -of_objects $async_pins] -filter "direction == output"]
    set path [lindex [find_timing_paths -from $stage -through $async_pins -through $outputs -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%s %s reset_assertion_setup %.3f %s" $when $sync [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

set report [open $::env(PROBE_REPORT) w]
puts $report "corner $corner, func mode, clk at 12.0 ns, parasitics [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : "placement estimates"}]"
figures $report before
if {[info exists ::env(PROBE_SWAP)]} {
  foreach {name master} $::env(PROBE_SWAP) {
    replace_cell [get_cells $name] [get_lib_cells */$master]
  }
  puts $report "swapped $::env(PROBE_SWAP)"
  figures $report swapped
}
close $report
puts [exec cat $::env(PROBE_REPORT)]
