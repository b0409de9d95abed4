# Clock tree from clk for power, then setup and hold repair at the slow corner
source flow/config.tcl
source flow/lp/config.tcl
source flow/lp/clock.tcl
source flow/load.tcl
read_db $build/9_place.odb
source flow/rc.tcl
set clk_period $base_period
source flow/lp/flow_sdc.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_dont_use [concat $dont_use $repeater_dont_use $flop_dont_use]

source flow/lp/tree.tcl

# Timing with the tree
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that it exists.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Slew and load
# scan_en is let go here, or its net is taken for a constant and its slew at
# the clock gates' SCE pins is left alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Setup
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# Hold at ss
# Repaired here where setup is seen and kept, and at ff and tt in the next
# stages. scan_en is let go, so the shift paths through SCD are held too.
unset_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05

# Slew and load after hold, with the delay cells barred
set_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_connect

# Trunk wiring
# The router keeps every clock net that drives no register on the clock
# layers (met3-met4, flow/rc.tcl) and takes no layer range for one net. The
# trunk nets carry up to 1,600 um each at full clock rate, so they alone get
# double spacing on those layers, which roughly halves their coupling.
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/10_cts.odb
