# Weald-IOV flow settings, by stage

set design weald_iov
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# Kit views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build/kit/$sram.lef
set sram_lib $build/kit/${sram}_TT_1p8V_25C.lib
set corner_libs [dict create \
  ss_100C_1v60 $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_roles [dict create ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast]
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*edf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlymetal*}

# Constraints
set func_sdc constraints/weald_iov_func.sdc
set base_period 12.5

# Floorplan
# The die is 2:1. Rows follow the plan's y bands, with each SRAM's top edge
# 0.8 um above a multiple of 6.9 um, which routed where 2.5 and 3.6 overflowed.
set die_width 3460.0
set die_height 1730.0
set sram_width 683.1
set sram_height 416.54
set column_gap 80.04
set column_x0 150.08
set row_a_top [expr {6.9 * 141 + 0.8}]
set row_b_top [expr {6.9 * 228 + 0.8}]
set macro_halo 4.0

# Pins
set south_layer met2
set west_layer met3
set south_pin_size {0.28 1.0}
set west_pin_size {1.0 0.30}
set bit_group_start 40.0
set bit_group_end 420.0
set release_start_offset 460.0
set release_end_margin 20.0
set west_pin_top 900.0
set west_pin_pitch 6.12

# Taps and grid
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
# Timing-driven global placement takes most of the flow's time at this size,
# so a quick run may turn it off with PLACE_TIMING_DRIVEN=0.
set place_density 0.55
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set driver_offset 2.0

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
