# Global route, repair on its parasitics, antenna repair
source flow/config.tcl
source flow/lp/config.tcl
source flow/load.tcl
set output 12_grt.odb
read_db $build/11_hold.odb
source flow/rc.tcl
set clk_period $base_period
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
set_dont_use [concat $dont_use $repeater_dont_use $flop_dont_use]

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

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_before_repair.rpt

# Repair on global-route parasitics
# Slew and load are repaired here, ahead of the one detailed routing, with
# margins that cover the step to extracted parasitics and the antenna diodes
# that come later. Each repaired net is routed again at once, which took over
# 20 minutes for 192 pins at 40% (a trial). scan_en is let go for slew and
# load only, so its tree to the clock gates' SCE pins is repaired as well.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/[file rootname $output]_congestion_design.rpt

# Setup
# Every move here reroutes its nets. The margin covers the step from
# global-route parasitics to extraction, measured on the released base at
# 0.11 ns for 90% of the endpoints within 1 ns (median 0.09 ns better).
repair_timing -setup -setup_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/[file rootname $output]_congestion_timing.rpt
check_placement -verbose

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/[file rootname $output]_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock layers
# The clock nets should run on met3 and met4 between their pins. Guides on
# lower layers are counted per net, so a trunk that left them shows here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/grt_clock_layers.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set lengths [dict create met1 0 met2 0 met3 0 met4 0]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $lengths $layer]} continue
    set box [$guide getBox]
    dict incr lengths $layer [expr {max([$box dx], [$box dy]) / $dbu}]
  }
  puts $report "[$net getName] [llength [$net getITerms]] pins guides(um) $lengths"
}
close $report

write_db $build/$output
