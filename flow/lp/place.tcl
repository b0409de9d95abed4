# Placement: clock gates, port buffers, repair, legalization
source flow/config.tcl
source flow/lp/config.tcl
source flow/load.tcl
read_db $build/8_scan_stitch.odb
source flow/rc.tcl
set clk_period $base_period
source flow/lp/flow_sdc.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_dont_use [concat $dont_use $repeater_dont_use $flop_dont_use]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep-outs along the SRAM edges
# The global-route tile that holds an SRAM's top or bottom edge has almost
# no vertical capacity, so the anchors already stand one tile beyond the
# halo. In a trial, repair buffers on scan hops and a tree buffer filled the
# first row above the halo along the read channel and overflowed it by 96,
# so the rows of that band are cut, as the floorplan cuts those of the halo,
# and their taps go with them.
set band [expr {round(($macro_halo + 6.9) * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  lappend bands [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $band}]]
  lappend bands [list $x0 [expr {[$box yMin] - $band}] $x1 [$box yMin]]
}
proc in_band? {box bands} {
  foreach entry $bands {
    lassign $entry x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return $entry }
  }
  return ""
}

set taps 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set entry [in_band? [$inst getBBox] $bands]
  if {$entry eq ""} continue
  if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr taps
    continue
  }
  # Cells that global placement left there go to the band's far edge
  lassign $entry x0 y0 x1 y1
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set y [expr {$y0 > [[$block getCoreArea] yMin] && abs([$box yMin] - $y1) < abs([$box yMax] - $y0) ? $y1 : $y0 - $height}]
  $inst setLocation [$box xMin] $y
  incr moved
}

set rows_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach entry $bands {
    lassign $entry x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} { lappend cuts [list $x0 $x1] }
  }
  if {![llength $cuts]} continue
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set y [lindex $origin 1]
  set start [lindex $origin 0]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set pieces 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    set count [expr {($x0 - $start) / $width}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$pieces $site $start $y $orient HORIZONTAL $count $width
      incr pieces
    }
    set start [expr {$start + int(ceil(double(max($x1, $start) - $start) / $width)) * $width}]
  }
  set count [expr {($end - $start) / $width}]
  if {$count > 0} {
    odb::dbRow_create $block ${name}_$pieces $site $start $y $orient HORIZONTAL $count $width
  }
  incr rows_cut
}
puts "place: [llength $bands] bands along SRAM edges, $rows_cut rows cut, $taps taps removed, $moved cells moved out"

# Clock gates at the centre of the flops they gate
set gates 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} { error "clock gate [$inst getName] gates nothing" }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr gates
}
puts "place: $gates clock gates at the centre of their flops"

# Slew and load
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20

# Setup
# Test pins held low as in func mode: shift paths are timed at 40 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
global_connect

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/9_place.odb
