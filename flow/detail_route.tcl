# Detailed route and antenna repair
source flow/config.tcl
source flow/load.tcl
# The second routing, after the repair on the routed database, reads and
# writes the databases named in ROUTE_INPUT and ROUTE_OUTPUT.
set output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "13_route.odb"}]
read_db $build/[expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "12_grt.odb"}]
source flow/rc.tcl

set route_args [list -output_drc $build/reports/[file rootname $output]_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Repair at global route leaves some nets whose routed wires differ from
# their guides. Each round reroutes only the nets that changed.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/reports/[file rootname $output]_antennas.rpt

write_db $build/$output
