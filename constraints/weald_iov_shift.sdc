# Weald-IOV scan shift mode
source /opt/signoff/sdc.tcl

# Reset assertion paths
# The timer's clear and preset arcs are timed, as in functional mode. In this
# mode both resets are held inactive and pass the synchronizers' bypass, so
# no path runs through those arcs.
set sta_preset_clear_arcs_enabled 1

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test pins
# Shift: every scan flop takes SCD, and every clock gate is held open, so
# axil_clk does not exist as a clock of its own.
set_case_analysis 1 [get_ports scan_en]
# Test mode high passes both reset inputs straight to the flops.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the AXI4-Lite reset inactive while the chains shift.
set_case_analysis 1 [get_ports axil_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs
# The kit has a typical Liberty alone. At the slow corner its arcs take the
# standard cells' ss-to-typical delay ratio (about 1.9), at the fast corner
# 0.6 early, and never less than 10% either way.
set srams [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set sram_role [expr {[info exists SIGNOFF_ROLE] ? $SIGNOFF_ROLE : ([info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow")}]
set sram_derate [dict get {slow {0.9 1.9} typical {0.9 1.1} fast {0.6 1.1}} $sram_role]
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $srams
set_timing_derate -late [lindex $sram_derate 1] -cell_delay $srams

# Transition limit
# The SRAMs' address and mask inputs carry a 0.04 ns Liberty limit that no
# cell meets at the slow corner. Each has its own buffer beside the pin, and
# sign-off holds those pins to this limit instead.
set_max_transition 0.75 [current_design]

# Ports
# Every port has 10 ns of the 40 ns shift period, against clk.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
