# Delay cells on the reset synchronizers' second-stage nets, and the slack
# of the paths through them, on one database at one corner in functional
# mode at 12.0 ns (PROBE_ODB, CORNER, PROBE_SPEF, PROBE_REPORT). PROBE_SWAP,
# a list of instance and cell pairs, gives the same figures again after
# those cells are swapped.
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
set block [ord::get_db_block]

source eco/reset_delays.tcl

proc figures {report when} {
  global block
  foreach sync $::reset_syncs {
    set stage [reset_second_stage $block $sync]
    set name [$stage getName]
    lassign [dict get $::reset_assertion_stages $sync] sta_stage async_pins data_pins
    set outputs [get_pins -of_objects [get_cells -of_objects $async_pins] -filter "direction == output"]
    set setup [find_timing_paths -from $sta_stage -through $async_pins -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
    puts $report [format "%s %s reset_assertion_setup %.3f %s" $when $sync [get_property [lindex $setup 0] slack] [get_full_name [get_property [lindex $setup 0] endpoint]]]
    foreach cell [stage_delay_cells $stage] {
      set out [get_pins [$cell getName]/X]
      # A search's paths are valid only until the next search
      set line [format "%s %s %s %s" $when $sync [$cell getName] [[$cell getMaster] getName]]
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $out -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        append line [format " %s %.3f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      puts $report $line
    }
  }
}

set report [open $::env(PROBE_REPORT) w]
puts $report "corner $corner, func mode, clk at 12.0 ns, parasitics [expr {[info exists ::env(PROBE_SPEF)] ? $::env(PROBE_SPEF) : "placement estimates"}]"
figures $report before
if {[info exists ::env(PROBE_SWAP)]} {
  foreach {name master} $::env(PROBE_SWAP) {
    replace_cell [get_cells $name] [get_lib_cells */$master]
  }
  figures $report swapped
}
close $report
puts [exec cat $::env(PROBE_REPORT)]
