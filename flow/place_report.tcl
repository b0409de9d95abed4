# Timing of a stage's database (STAGE, default place) at one corner (CORNER,
# default the slow one), for the period in CLK_PERIOD
source flow/config.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
source flow/load.tcl
read_db $build/[dict get {place 9_place.odb cts 10_cts.odb hold 11_hold.odb grt 12_grt.odb route final.odb} $stage]
source flow/rc.tcl
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_sdc $func_sdc
estimate_parasitics -placement

set period $::env(CLK_PERIOD)
set name ${stage}_${period}ns[expr {$corner eq "ss_100C_1v60" ? "" : "_$corner"}]
set report $build/reports/$name.rpt
set summary $build/reports/$name.summary

report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set file [open $summary w]
puts $file "corner $corner"
puts $file "period_ns $period"
puts $file "wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $file "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $file "utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]"
puts $file "cell_area_um2 [format %.0f $cell_area]"
close $file
