# Clock tree from clk, then setup and hold repair at the slow corner
source flow/config.tcl
source flow/load.tcl
read_db $build/9_place.odb
source flow/rc.tcl
set clk_period $base_period
source flow/flow_sdc.tcl
set_dont_use [concat $dont_use $repeater_dont_use]

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked SRAMs well
# ahead of the flops that write and capture them. The 16 pins are taken off
# clk here and hung on the leaf nets of those flops once the tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# The tree builder follows clk through the divider's clock gate only while
# axil_clk is not defined there. Otherwise it sees no path to the AXI4-Lite
# registers and delays their whole branch by some 5 ns. The clock comes back
# with the constraints after the tree.
delete_generated_clock [get_clocks axil_clk]

# Tree
# The 129 clock gates form a tree of their own. Left to itself the builder
# grouped them four at a time over up to 1,366 um, which spread the gated
# branches over 1.4 ns at ss, so their groups are held to 150 um. Levels are
# balanced so that a gated branch gets no more buffers than a free one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -macro_clustering_max_diameter 150 -macro_clustering_size 8 \
  -balance_levels -apply_ndr none -repair_clock_nets

# Root buffer at the clock pin
# The port is driven by a buf_4 outside, which cannot drive the wire to the
# tree's root in the middle of the die. The buffer goes in after the tree,
# since the tree builder skips a net that already has a clock buffer.
set dbu [$block getDbUnitsPerMicron]
set box [[$block findBTerm clk] getBBox]
set root_x [expr {[$box xMax] / double($dbu) + 12.0}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_root

# SRAM clock pins on the leaves
# Each pin joins the leaf net of the free-running clk flops whose buffer is
# nearest, which at clk1 are the capture flops beside dout1 and at clk0 the
# write registers, so the macro is clocked with the flops it talks to.
set clock_net [[$block findBTerm clk] getNet]
proc clock_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops == 0} continue
    set box [$inst getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}
proc leaf_root {net} {
  # The sdlclkp outputs lead to gated leaves, which are left out
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return $net }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} { return "" }
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_} $master]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach leaf [clock_leaves $block] {
  if {[leaf_root [lindex $leaf 0]] eq $clock_net} { lappend leaves $leaf }
}
if {![llength $leaves]} { error "no free-running leaf nets under clk" }
set report [open $build/reports/sram_clock_leaves.txt w]
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um"
}
close $report

# Far sinks
# A leaf net may reach sinks far from its buffer: four AXI4-Lite readout
# registers stood 480 um from theirs and saw 318 ps of clock slew at tt.
# Sinks more than $clock_reach um from their driver get a clock buffer of
# their own, one for each side of the driver that they lie on.
set clock_reach 200.0
set far_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf_\d+|sdlclkp_\d+)$} $master]} continue
  set output [expr {[string match *sdlclkp* $master] ? "GCLK" : "X"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} continue
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {abs($x - $x0) + abs($y - $y0) <= $clock_reach} continue
    set side [expr {abs($x - $x0) > abs($y - $y0) ? ($x > $x0 ? "east" : "west") : ($y > $y0 ? "north" : "south")}]
    dict lappend groups $side [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
  }
  dict for {side sinks} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets [$net getName]] \
      -load_pins [lmap sink $sinks {lindex $sink 0}] -location [list $x $y] \
      -buffer_name clock_reach_$far_buffers -net_name clock_reach_$far_buffers
    puts "far sinks: [llength $sinks] sinks of [$net getName] to the $side get clock_reach_$far_buffers"
    incr far_buffers
  }
}
puts "far sinks: $far_buffers clock buffers"

# Gated branch balance
# The tree builder clocked the descriptor entry gates, 60 flops behind each,
# up to 0.9 ns before the free-running flops at ss, while it balanced the
# small gates. The port budgets count from the mean arrival at all registers,
# which those early branches pulled 0.5 ns ahead of the port registers. Each
# early gate, the divider's included, therefore gets clock buffers chained in
# front of its clock pin until its flops lie within half a buffer delay of
# the free-running flops' mean. The first round puts one buffer on each to
# measure the buffer's delay there.
proc late_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ \S+ \^ \(clock prop} [$path tag]]} { lappend found [sta::time_sta_ui [$path arrival]] }
  }
  $paths finish
  if {![llength $found]} { error "no propagated clock at [get_full_name $pin]" }
  return [tcl::mathfunc::max {*}$found]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} { return [$driver getName] }
    if {![regexp {__(clkbuf|buf|clkinv|inv)_} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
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
for {set round 1} {$round <= 3} {incr round} {
  set target [mean [lmap pin $free_pins {late_latency $pin}]]
  set shifts {}
  set changed 0
  dict for {gate pins} $gated {
    set early [expr {$target - [mean [lmap pin $pins {late_latency $pin}]]}]
    dict set before $gate $early
    set count [expr {int(floor($early / $buffer_delay + 0.5))}]
    if {$round == 1 && $count > 1} { set count 1 }
    for {set k 0} {$k < $count} {incr k} {
      set clock_pin [get_pins $gate/CLK]
      set box [[$block findInst $gate] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location $location -buffer_name clock_balance_$inserted -net_name clock_balance_$inserted
      incr inserted
      set changed 1
      dict lappend added $gate $round
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$round == 1} {
    # Buffer delay from the shift that one buffer gave each gate
    foreach {gate rounds} $added {
      set early [expr {$target - [mean [lmap pin [dict get $gated $gate] {late_latency $pin}]]}]
      lappend shifts [expr {[dict get $before $gate] - $early}]
    }
    if {[llength $shifts]} { set buffer_delay [mean $shifts] }
    puts "clock balance: buffer delay [format %.3f $buffer_delay] ns from [llength $shifts] gates"
  }
  puts "clock balance: round $round, target [format %.3f $target] ns, $inserted buffers in all"
  if {!$changed} break
}

# Reset second stages on an earlier tap
# A reset's assertion reaches axil_phase, a_ready, b_ready, freeze and
# rel_valid through the registers' clear arcs, and those paths count from the
# second stage's clock edge against the registers' mean arrival, which the
# leaves put the stages 0.36 ns behind in the first tree with these paths
# timed. Each synchronizer's second stage is tried on the net of every clock
# buffer above its leaf, and takes the one that gives its output the earliest
# arrival while its clock stays no more than 0.4 ns before the free-running
# flops' mean, inside the 0.5 ns that sign-off allows a register on a port
# path. A stage that no tap makes at least 50 ps earlier stays on its leaf.
#
# A tap is reached through clkbuf_8 repeaters spaced evenly along the way,
# at most 450 um apart, and each tap is tried with that fewest count and
# with one and two more. Hung straight on a buffer 810 um off, the AXI4-Lite
# stage saw 1.0 ns of clock slew after routing, which cost 0.3 ns of
# clock-to-output, and the closing stage's slew repair then split the tap's
# net and made it later than its leaf (run reset_arcs).
set reset_tap_lead 0.4
set reset_tap_reach 450.0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      lappend found [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
  }
  if {![llength $found]} { error "no arrival at [get_full_name $pin]" }
  return [tcl::mathfunc::max {*}$found]
}
proc stage_times {stage} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [list [late_latency [sta::find_pin "[$stage getName]/CLK"]] [late_arrival [sta::find_pin "[$stage getName]/Q"]]]
}
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set tap_repeaters 0
proc fewest_repeaters {net stage} {
  global block reset_tap_reach
  set dbu [$block getDbUnitsPerMicron]
  lassign [[net_driver $net] getLocation] dx dy
  lassign [$stage getLocation] sx sy
  set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / double($dbu)}]
  return [expr {max(0, int(ceil($distance / $reset_tap_reach)) - 1)}]
}
# Hangs the clock pins on a net through a count of repeaters and returns
# them, for the caller to keep or take out.
proc hang_on_tap {clock_iterms net stage count} {
  global block repeater_master tap_repeaters
  lassign [[net_driver $net] getLocation] dx dy
  lassign [$stage getLocation] sx sy
  set repeaters {}
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {$step / double($count + 1)}]
    set repeater [odb::dbInst_create $block $repeater_master reset_tap_[incr tap_repeaters]]
    $repeater setLocation [expr {round($dx + ($sx - $dx) * $fraction)}] [expr {round($dy + ($sy - $dy) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set out [odb::dbNet_create $block reset_tap_net_$tap_repeaters]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $out
    set net $out
    lappend repeaters $repeater
  }
  foreach iterm $clock_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $repeaters
}
proc take_out {repeaters} {
  foreach repeater [lreverse $repeaters] {
    set out [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $out
  }
}
foreach sync {u_axil_rst_sync u_core_rst_sync} {
  set stage ""
  foreach inst [$block getInsts] {
    if {[regexp "^${sync}\\.stage2_n" [$inst getName]]} { set stage $inst }
  }
  if {$stage eq ""} { error "cts: no second stage of $sync" }
  set clock_iterms [list [$stage findITerm CLK]]
  # The axil_phase register, which the AXI4-Lite stage clears through its
  # bypass alone, goes onto the same tap. On its leaf, its clock edge came
  # after the clear's release from the earlier stage: removal missed by
  # 0.107 ns at ss on the routed database of the first run with the tap.
  set phase ""
  if {$sync eq "u_axil_rst_sync"} {
    set phase [net_driver [[$block findBTerm axil_phase] getNet]]
    while {$phase ne "" && [regexp {__(clk)?buf_} [[$phase getMaster] getName]]} {
      set phase [net_driver [[$phase findITerm A] getNet]]
    }
    if {$phase eq "" || [$phase findITerm RESET_B] eq "NULL"} { error "cts: no cleared register drives axil_phase" }
    lappend clock_iterms [$phase findITerm CLK]
  }
  set leaf_net [[$stage findITerm CLK] getNet]
  lassign [stage_times $stage] before_clock before_output
  set target [mean [lmap pin $free_pins {late_latency $pin}]]
  set candidates {}
  set net $leaf_net
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set parent [net_driver $net]
    if {$parent eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$parent getMaster] getName]]} break
    lappend candidates $net
  }
  set best $leaf_net
  set best_count 0
  set best_output $before_output
  foreach net $candidates {
    set fewest [fewest_repeaters $net $stage]
    for {set count $fewest} {$count <= $fewest + 2} {incr count} {
      set repeaters [hang_on_tap $clock_iterms $net $stage $count]
      lassign [stage_times $stage] clock output
      take_out $repeaters
      if {$clock >= $target - $reset_tap_lead && $output < $best_output} {
        set best $net
        set best_count $count
        set best_output $output
      }
    }
  }
  set repeaters {}
  if {$best_output > $before_output - 0.05} {
    set best $leaf_net
    foreach iterm $clock_iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  } else {
    set repeaters [hang_on_tap $clock_iterms $best $stage $best_count]
  }
  lassign [stage_times $stage] after_clock after_output
  puts [format "reset tap: %s second stage clock from %.3f to %.3f ns, output from %.3f to %.3f ns, on %s through %d repeater(s), mean %.3f ns, %d tap(s) tried" \
    $sync $before_clock $after_clock $before_output $after_output [$best getName] [llength $repeaters] $target [llength $candidates]]
  if {$phase ne ""} {
    puts [format "reset tap: %s clocked at %.3f ns" [$phase getName] [late_latency [sta::find_pin "[$phase getName]/CLK"]]]
  }
}

# Timing with the tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again. Setup is repaired in
# func mode as sign-off times it, with scan_en and scan_mode held low: left
# free at 12.5 ns, the 10 ns scan enable budget and the reset bypass show
# setup and removal misses that no mode has.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Slew and load
# scan_en is let go here, or the tool takes its net for a constant and
# leaves its 1 ns slew at the clock gates' SCE pins.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Setup
# Setup is repaired with the ECO revision's 0.5 ns in hand, so the 12.5 ns
# database already meets 12.0 ns.
repair_timing -setup -setup_margin $eco_margin -repair_tns 100

# Hold at ss
# Hold is repaired here at the slow corner, where setup is seen and kept,
# and again in the next stage at the fast corner alone. scan_en is let go,
# so the shift paths through SCD are held as well.
set hold_margin 0.05
unset_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Slew and load after hold
# Hold buffers on long scan-chain hops drove up to 3.6 ns of slew at global
# route, so their nets are repaired again, with the delay cells barred.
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
