# Global route, antenna repair
source flow/config.tcl
source flow/load.tcl
# The second routing, after the repair on the routed database, reads and
# writes the databases named in ROUTE_INPUT and ROUTE_OUTPUT.
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "12_grt.odb"}]
read_db $build/[expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "11_hold.odb"}]
source flow/rc.tcl
set clk_period $base_period
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use

# Layer capacity
# Set here only, since the placer reads the same adjustments and would spread
# the cells for them. The lower layers carry the cells' pins and the short
# local nets, so they keep the least of their tracks.
set route_adjustments {met1 0.35 met2 0.2 met3 0.1 met4 0.05}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
pin_access
global_route -congestion_report_file $build/reports/[file rootname $output]_congestion.rpt -verbose

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/[file rootname $output]_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/$output
