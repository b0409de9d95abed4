# Detailed route, antenna repair, fill, final database and DEF
source flow/config.tcl
source flow/load.tcl
read_db $build/12_grt.odb
source flow/rc.tcl

set route_args [list -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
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
check_antennas -report_file $build/reports/route_antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
