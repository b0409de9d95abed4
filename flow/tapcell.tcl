# Tap cells
source flow/config.tcl
source flow/load.tcl
read_db $build/3_pins.odb

tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/4_tap.odb
