# Detailed route, fill, final database and DEF
source flow/config.tcl
source flow/load.tcl
read_db $build/11_grt.odb
source flow/rc.tcl

detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
