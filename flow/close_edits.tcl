# Edits of the closing round, made at the slow corner on the routed
# database's extracted parasitics ahead of its repair (sourced by
# flow/route_eco.tcl through ECO_EDITS). Each edit answers one class that the
# sign-off of run route_closure left open; the fast and typical sessions that
# follow repair the hold that the edits move.
source flow/clock_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edit_log [open $build/reports/close_edits.txt w]
proc edit_note {text} {
  puts $::edit_log $text
  puts "close edits: $text"
}
proc lib_cell {name} {
  return [get_lib_cells */sky130_fd_sc_hd__$name]
}

# Limits and guards
# Sign-off holds clock-pin slew to 150 ps at tt; at ss the same pins measured
# about 1.6 times their tt slew in run route_closure, so 0.2 ns at ss leaves a
# margin. Port registers stay within 0.5 ns of the mean arrival at every
# corner; the edit aims at 0.35 ns at ss, the corner with the widest spread.
set clock_slew_limit 0.2
set far_load_um 300.0
set port_skew_aim 0.35
set setup_aim 0.2

# 1. Clock nets that carry a far load
# The tree's far-sink buffers (clock_reach_*) hang 470 to 650 um of wire on
# a leaf net, which slowed the clock edge at the leaf's own registers (199.7 ps
# at tt on readout_slot[8]). The far load gets a buffer of its own beside the
# leaf's driver; a slow net without a far load gets a larger driver.
set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]]
set slow_nets [dict create]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  dict set slow_nets [$net getName] $net
}
set isolated 0
dict for {name net} $slow_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "close edits: clock net $name has no driving cell" }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_load_um} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $far]} {
    set buffer clock_far_[incr isolated]
    set on_net [expr {[llength $far] > 1 ? [list -net [get_nets $name]] : {}}]
    insert_buffer -buffer_cell [lib_cell clkbuf_8] {*}$on_net -load_pins $far \
      -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] -buffer_name $buffer -net_name ${buffer}_net
    edit_note "clock slew: $name, [llength $far] load(s) over $far_load_um um from [$driver_inst getName] moved behind $buffer (clkbuf_8)"
  } else {
    set master [[$driver_inst getMaster] getName]
    set sizes {sky130_fd_sc_hd__clkbuf_1 clkbuf_4 sky130_fd_sc_hd__clkbuf_2 clkbuf_4 sky130_fd_sc_hd__clkbuf_4 clkbuf_8 sky130_fd_sc_hd__clkbuf_8 clkbuf_16}
    if {[dict exists $sizes $master]} {
      set larger [dict get $sizes $master]
      replace_cell [get_cells [$driver_inst getName]] [lib_cell $larger]
      edit_note "clock slew: $name, driver [$driver_inst getName] $master resized to $larger"
    } else {
      edit_note "clock slew: $name, driver [$driver_inst getName] $master has no larger size and no far load; left as it is"
    }
  }
}
edit_note "clock slew: [dict size $slow_nets] net(s) over $clock_slew_limit ns at the slow corner"

# 2. Port registers clocked early
# The release unit's registers sat on leaves 0.55 ns before the mean arrival
# at ss (215 of 1510 port registers beyond 0.5 ns in run route_closure, none
# late). Each leaf buffer that clocks an early port register gets a clkbuf_2
# ahead of it, as often as its earliest port register needs, while its latest
# stays within the aim.
sta::worst_slack_cmd max
set mean [mean_clock_arrival clk]
set port_insts [port_registers $block]
set leaves [dict create]
dict for {name inst} $port_insts {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set pin [get_pins $name/CLK]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set leaf [pin_driver $clock_iterm]
  if {$leaf eq ""} continue
  dict lappend leaves [$leaf getName] $pin
}
# Sign-off compares arrivals without derates, and the SDC's early and late
# derates are both 5%, so the arrival is the middle of the early and late
# latencies.
proc leaf_spread {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    lassign [latency $pin] low high
    lappend arrivals [expr {($low + $high) / 2.0}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set delayed 0
dict for {leaf pins} $leaves {
  lassign [leaf_spread $pins] earliest latest
  if {$earliest >= $mean - $port_skew_aim} continue
  set start $earliest
  set added 0
  while {$earliest < $mean - $port_skew_aim && $added < 3} {
    set leaf_inst [$block findInst $leaf]
    lassign [$leaf_inst getLocation] x y
    set buffer clock_delay_[incr delayed]
    insert_buffer -buffer_cell [lib_cell clkbuf_2] -load_pins [get_pins $leaf/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer -net_name ${buffer}_net
    incr added
    lassign [leaf_spread $pins] earliest latest
    if {$latest > $mean + $port_skew_aim} {
      edit_note "port skew: $leaf would clock a port register at [format %.3f $latest] ns, past the aim; its last delay buffer stays"
      break
    }
  }
  edit_note [format "port skew: %s, %d port register(s), earliest %.3f -> %.3f ns, latest %.3f ns, %d clkbuf_2 ahead (mean %.3f ns)" \
    $leaf [llength $pins] $start $earliest $latest $added $mean]
}
edit_note "port skew: $delayed delay buffer(s) ahead of early leaves"

# 3. Port paths through hold delay cells
# Hold repair at ff, which cannot see ss setup, put a dlygate4sd3 (1.21 ns at
# ss) on each path from scan_in[k] to its chain's first SCD pin: -0.524 ns at
# ss in run route_closure. Measured on that database, clkdlybuf4s25_1 gives
# about 0.5 ns at ss and still meets hold at ff (+0.035 to +0.053 ns) and tt
# (+0.12 ns); a smaller cell is taken only where setup still misses the aim.
set swapped 0
set ladder {clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_2}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $port_skip_inputs} continue
  set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $setup_aim} continue
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_property $pin full_name]
    if {![regexp {^(.*)/X$} $cell -> cell]} continue
    set master [get_property [get_cells $cell] ref_name]
    if {![string match sky130_fd_sc_hd__dlygate* $master]} continue
    set slack_before [get_property $path slack]
    foreach candidate $ladder {
      replace_cell [get_cells $cell] [lib_cell $candidate]
      set after [get_property [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0] slack]
      if {$after >= $setup_aim} break
    }
    incr swapped
    edit_note [format "port path: %s, %s %s -> %s, slack %.3f -> %.3f ns at ss" $name $cell $master $candidate $slack_before $after]
  }
}
edit_note "port path: $swapped hold delay cell(s) resized"
close $edit_log
