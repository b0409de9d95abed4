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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# They join the leaves of the flops they talk to once the tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# The builder follows clk through the divider's gate only while axil_clk is
# not defined there. The constraints bring it back after the tree.
delete_generated_clock [get_clocks axil_clk]

# Tree
# No dummy loads: the released tree carried 822 of them (1.6 mW) to even out
# its branches' loads.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_buffer $tree_leaf_buffer \
  -sink_clustering_size $tree_leaf_size -sink_clustering_max_diameter $tree_leaf_diameter \
  -macro_clustering_max_diameter $tree_gate_diameter -macro_clustering_size 8 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# Root buffer at the clock pin
# The tree builder skips a net that already has a clock buffer, so it goes
# in afterwards.
set box [[$block findBTerm clk] getBBox]
insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -location [list [expr {[$box xMax] / double($dbu) + 12.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
  -buffer_name clk_root -net_name clk_root

# SRAM clock pins on the nearest free-running leaf
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
foreach leaf [clock_leaves $block] {
  if {[leaf_root [lindex $leaf 0]] eq $clock_net} { lappend leaves $leaf }
}
if {![llength $leaves]} { error "no free-running leaf nets under clk" }
set report [open $build/reports/sram_clock_leaves.txt w]
foreach iterm $sram_clock_pins {
  lassign [box_center [$iterm getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um"
}
close $report

# Far sinks
# Sinks more than 200 um from their driver get a clock buffer for each side
# of the driver that they lie on.
# Only nets of the clock tree count: placement's repair also puts clkbuf
# cells on data nets.
set clock_reach 200.0
set far_buffers 0
set tree_nets [clock_tree_nets $block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf_\d+|sdlclkp_\d+)$} $master]} continue
  set output [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $tree_nets [$net getName]]} continue
  lassign [box_center [$inst getBBox]] x0 y0
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [box_center [$iterm getBBox]] x y
    set dx [expr {($x - $x0) / double($dbu)}]
    set dy [expr {($y - $y0) / double($dbu)}]
    if {abs($dx) + abs($dy) <= $clock_reach} continue
    set side [expr {abs($dx) > abs($dy) ? ($dx > 0 ? "east" : "west") : ($dy > 0 ? "north" : "south")}]
    dict lappend groups $side [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict for {side sinks} $groups {
    set x [mean [lmap sink $sinks {lindex $sink 1}]]
    set y [mean [lmap sink $sinks {lindex $sink 2}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets [$net getName]] \
      -load_pins [lmap sink $sinks {lindex $sink 0}] -location [list $x $y] \
      -buffer_name clock_reach_$far_buffers -net_name clock_reach_$far_buffers
    incr far_buffers
  }
}
puts "far sinks: $far_buffers clock buffers"

# Clock drivers sized by slew
# Leaves start on the small buffer, and those whose far sinks see too slow a
# clock edge move up one size at a time. The bar is 0.20 ns at ss on the
# placement's estimate, which is 0.13 ns at tt (the ratio measured on this
# tree is 1.53) and leaves room for the 150 ps clock-pin limit at tt, since
# the estimate read 145 ps where sign-off read 127 ps on the released base.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
sta::worst_slack_cmd max
set slew_bar 0.20
set sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_nets [clock_tree_nets $block]
for {set pass 1} {$pass <= 2} {incr pass} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $sizes $master]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    if {[[$inst findITerm X] getNet] eq "NULL"} continue
    if {![dict exists $tree_nets [[[$inst findITerm X] getNet] getName]]} continue
    set cell [get_cells [$inst getName]]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $slew_bar} continue
    replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
    incr resized
  }
  estimate_parasitics -placement
  puts "clock sizing: pass $pass, $resized clock buffers one size up"
  if {!$resized} break
}

# Gated branch balance
# Gated branches come out of the builder shallower than the free-running
# tree, so their flops are clocked early. A gate whose flops are early by
# more than half a buffer delay gets buffers on its gated output, ahead of
# all its loads: there they switch only while the gate is open, where the
# released tree chained them ahead of the gate's clock pin at the full
# clock rate. The first round puts one buffer on each gate to measure the
# buffer's delay in place.
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
sta::worst_slack_cmd max
set gated [dict create]
set free_pins {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set gate [clock_gate_of [$inst findITerm CLK]]
  if {$gate eq ""} {
    lappend free_pins [get_pins [$inst getName]/CLK]
  } else {
    dict lappend gated $gate [get_pins [$inst getName]/CLK]
  }
}
set balance_buffer sky130_fd_sc_hd__clkbuf_2
set buffer_delay 0.2
set inserted 0
set before [dict create]
set added [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set target [mean [lmap pin $free_pins {late_latency $pin}]]
  set changed 0
  dict for {gate pins} $gated {
    set early [expr {$target - [mean [lmap pin $pins {late_latency $pin}]]}]
    dict set before $gate $early
    set count [expr {int(floor($early / $buffer_delay + 0.5))}]
    if {$round == 1 && $count > 1} { set count 1 }
    for {set k 0} {$k < $count} {incr k} {
      set gate_inst [$block findInst $gate]
      set net [[$gate_inst findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
      }
      set box [$gate_inst getBBox]
      insert_buffer -buffer_cell $balance_buffer -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
      incr inserted
      set changed 1
      dict lappend added $gate $round
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$round == 1} {
    set shifts {}
    foreach gate [dict keys $added] {
      set early [expr {$target - [mean [lmap pin [dict get $gated $gate] {late_latency $pin}]]}]
      lappend shifts [expr {[dict get $before $gate] - $early}]
    }
    if {[llength $shifts]} { set buffer_delay [mean $shifts] }
    puts "clock balance: buffer delay [format %.3f $buffer_delay] ns from [llength $shifts] gates"
  }
  puts "clock balance: round $round, target [format %.3f $target] ns, $inserted buffers in all"
  if {!$changed} break
}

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
