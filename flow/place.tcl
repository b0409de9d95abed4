# Placement: clock gates, port buffers, repair, legalization
source flow/config.tcl
source flow/load.tcl
read_db $build/8_scan_stitch.odb
source flow/rc.tcl
set clk_period $base_period
source flow/flow_sdc.tcl
set_dont_use [concat $dont_use $repeater_dont_use]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates beside their flops
# Each sdlclkp goes to the centre of the flops it gates, so its gated leaf
# is short and the gate is clocked where its flops are.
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
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  incr gates
}
puts "place: $gates clock gates at the centre of their flops"

# Core reset source at the centre of its registers
# When rst_n asserts, the registers that the core synchronizer clears reach
# a_ready, b_ready, freeze and rel_valid, the clock gates' enables and the
# registers without reset through their clear arcs, so the reset net's delay
# counts into those paths. Global placement left the second stage beside the
# west pins, 1.8 mm and more from most of the core's registers, with a chain
# of buffers along the way. Those buffers are taken out, and the second
# stage, its scan bypass cell and the inverters on the reset net move to the
# median of the registers that it clears or presets, so that repair buffers
# the net afresh from there. The first stage stays by the rst_n pin.
proc sequential? {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE clk0 clk1}} { return 1 }
  }
  return 0
}
set core_stage ""
foreach inst [$block getInsts] {
  if {[regexp {^u_core_rst_sync\.stage2_n} [$inst getName]]} { set core_stage $inst }
}
if {$core_stage eq ""} { error "place: no second stage of the core reset synchronizer" }
set moved [list $core_stage]
set reset_buffers {}
set frontier [list $core_stage]
set cleared_xs {}
set cleared_ys {}
set seen [dict create]
set depth 0
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[[$load getMTerm] getName] in {RESET_B SET_B}} {
          lassign [$cell getLocation] x y
          lappend cleared_xs $x
          lappend cleared_ys $y
        } elseif {[dict exists $seen [$cell getName]] || [sequential? $cell]} {
          continue
        } elseif {$depth == 0 || [regexp {__(clk)?(buf|inv)_} $master]} {
          # the bypass cell after the second stage, then the net's buffers and inverters
          dict set seen [$cell getName] 1
          lappend next $cell
          if {[regexp {__(clk)?buf_} $master]} {
            lappend reset_buffers [$cell getName]
          } else {
            lappend moved $cell
          }
        }
      }
    }
  }
  set frontier $next
  incr depth
}
if {[llength $cleared_xs] < 100} { error "place: the core reset reaches [llength $cleared_xs] clear and preset pins" }
set median_x [lindex [lsort -integer $cleared_xs] [expr {[llength $cleared_xs] / 2}]]
set median_y [lindex [lsort -integer $cleared_ys] [expr {[llength $cleared_ys] / 2}]]
if {[llength $reset_buffers]} {
  # remove_buffers with no instance takes out every buffer, so the count is held
  set before [llength [$block getInsts]]
  remove_buffers {*}[lmap name $reset_buffers {get_cells [string map {[ \\[ ] \\]} $name]}]
  set taken [expr {$before - [llength [$block getInsts]]}]
  if {$taken != [llength $reset_buffers]} { error "place: $taken buffers taken out of the core reset net, expected [llength $reset_buffers]" }
}
foreach inst $moved {
  $inst setLocation $median_x $median_y
}
puts [format "place: core reset second stage, its bypass and %d inverter(s) moved to (%.1f, %.1f) um, the median of %d cleared registers; %d buffers taken out" \
  [expr {[llength $moved] - 2}] [expr {$median_x / double($dbu)}] [expr {$median_y / double($dbu)}] [llength $cleared_xs] [llength $reset_buffers]]

# Freeze register beside the core's second stage
# The core reset clears freeze, and freeze drives a_ready, b_ready and the
# STATUS read mux, so its clear lies on the longest assertion paths. Under its
# own pin at the east end of the south edge it stood 1.4 mm from the second
# stage, with five buffers on the reset net ahead of its clear and three on
# its output ahead of a_ready (-0.444 ns at ss in run reset_arcs). It moves
# beside the second stage, near a_ready and b_ready, and repair buffers its
# output to the freeze pin, which has 6 ns of budget to spare for the wire.
set freeze_register ""
foreach inst [$block getInsts] {
  if {[regexp {^freeze\$} [$inst getName]]} { set freeze_register $inst }
}
if {$freeze_register eq ""} { error "place: no freeze register" }
set freeze_buffers {}
set frontier [list [[$freeze_register findITerm Q] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {![regexp {__(clk)?buf_} [[$cell getMaster] getName]]} continue
      lappend freeze_buffers [$cell getName]
      lappend next [[$cell findITerm X] getNet]
    }
  }
  set frontier $next
}
if {[llength $freeze_buffers]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}[lmap name $freeze_buffers {get_cells [string map {[ \\[ ] \\]} $name]}]
  set taken [expr {$before - [llength [$block getInsts]]}]
  if {$taken != [llength $freeze_buffers]} { error "place: $taken buffers taken out of the freeze net, expected [llength $freeze_buffers]" }
}
$freeze_register setLocation $median_x $median_y
$freeze_register setPlacementStatus PLACED
puts [format "place: %s moved beside the core reset second stage; %d buffers taken out of its output" [$freeze_register getName] [llength $freeze_buffers]]

# Repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20

# Setup
# Repaired with the ECO revision's 0.5 ns in hand, so that the base is built
# for 12.0 ns while it is signed off at 12.5 ns. The test pins are held low
# as in func mode, since the shift paths at this period show misses that no
# mode has.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $eco_margin -repair_tns 100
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
