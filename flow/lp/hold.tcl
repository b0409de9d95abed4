# Hold repair at one corner (HOLD_CORNER: fast, then typical)
# Each corner gets a session of its own: with two loaded, axil_clk takes the
# slow corner's latency up to its gate at the fast corner too.
source flow/config.tcl
source flow/lp/config.tcl
set role $::env(HOLD_CORNER)
set corner [dict get {fast ff_n40C_1v95 typical tt_025C_1v80} $role]
set input [dict get {fast 10_cts.odb typical 11_hold_fast.odb} $role]
set output [dict get {fast 11_hold_fast.odb typical 11_hold.odb} $role]
source flow/load.tcl
read_db $build/$input
source flow/rc.tcl
set clk_period $base_period
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
set_dont_use [concat $hold_dont_use $flop_dont_use]
estimate_parasitics -placement
report_worst_slack -min

# Repair
# The margin covers the step from estimated to extracted parasitics, which
# left -0.044 ns at ff after a repair to 0.05 ns on estimates in the
# released flow. scan_en is let go, so the shift paths through SCD are held.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1

# Slew and load after hold, with the delay cells barred
set_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $build/$output
