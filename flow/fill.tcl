# Fill, final database and DEF
source flow/config.tcl
source flow/load.tcl
read_db $build/21_close_wires.odb

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
