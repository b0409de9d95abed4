# Setup at another period (CLK_PERIOD) on a routed database with extracted
# parasitics, one corner (CORNER): worst and total slack, and the worst paths
# (TIMING_PATHS endpoints, 10 unless set). TIMING_SDCS names SDCs read after
# the functional one, as the ECO revision's own.
source flow/config.tcl
set corner $::env(CORNER)
source flow/load.tcl
read_db $::env(TIMING_ODB)
source flow/rc.tcl
set ::clock_tree_built 1
set clk_period $::env(CLK_PERIOD)
# The SDC takes its port reference from the mean clock arrival, which needs
# the parasitics, so they are read before it and once more after it
read_spef $::env(TIMING_SPEF)
read_sdc $func_sdc
if {[info exists ::env(TIMING_SDCS)]} {
  foreach sdc $::env(TIMING_SDCS) { read_sdc $sdc }
}
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
puts $report "corner $corner, func mode, clk at $clk_period ns, parasitics $::env(TIMING_SPEF)[expr {[info exists ::env(TIMING_SDCS)] ? ", also $::env(TIMING_SDCS)" : ""}]"
puts $report "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "endpoints_failing [sta::endpoint_violation_count max]"
close $report
set paths [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10}]
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end >> $::env(TIMING_REPORT)
report_checks -path_delay max -fields {fanout cap slew} >> $::env(TIMING_REPORT)
puts [exec head -n 4 $::env(TIMING_REPORT)]

# Named endpoints (TIMING_ENDPOINTS), for example the ports of a finding
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  foreach endpoint $::env(TIMING_ENDPOINTS) {
    report_checks -path_delay max -to [get_ports $endpoint] -format end >> $::env(TIMING_REPORT)
  }
}
