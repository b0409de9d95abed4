# Edits of the closing round on the routed database, ahead of a session's
# repair (sourced by flow/route_eco.tcl through ECO_EDITS), on that session's
# extracted parasitics. Each edit answers one class that the sign-off of run
# route_closure left open. The slow session makes them, the fast and typical
# sessions repair the hold that they move, and a last slow session repairs
# slew and load on the rerouted wires.
# The file runs in route_eco's own scope: its names must not reuse that
# script's (before, changed, locked, touched and the rest). The shift-hold
# step once set 'before' to a slack, every cell then counted as moved, and
# the fast session's incremental route lost the wires of 54,711 nets and
# stopped on congestion (GRT-0232, run closing_order).
source flow/clock_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edit_log [open $build/reports/close_edits_$tag.txt w]
proc edit_note {text} {
  puts $::edit_log $text
  puts "close edits: $text"
}
proc lib_cell {name} {
  return [get_lib_cells */sky130_fd_sc_hd__$name]
}

# Parts (CLOSE_PARTS): clock, skew, paths, tree, repair and macro at ss,
# macrodiodes and leafsplit in the last slow session (reset in none),
# guard in the ff and tt sessions
set close_parts [expr {[info exists ::env(CLOSE_PARTS)] ? $::env(CLOSE_PARTS) : "clock skew paths tree repair"}]
proc part {name} {
  return [expr {$name in $::close_parts}]
}
# The corner's role in flow/route_eco.tcl's sessions; the ECO round of
# flow/lp.mk sources the edits without one, and the ff and tt steps below
# are left out there
set close_role [expr {[info exists role] ? $role : ""}]

# Limits and guards
# Sign-off holds clock-pin slew to 150 ps at tt; at ss the same pins measured
# about 1.6 times their tt slew in run route_closure, so 0.2 ns at ss leaves a
# margin. Port registers stay within 0.5 ns of the mean arrival at every
# corner; the edit aims at 0.35 ns at ss, the corner with the widest spread.
set clock_slew_limit 0.2
set legs 0
set evens 0
set far_load_um 300.0
set port_skew_aim 0.35
set setup_aim 0.2

# Clock tree buffers whose input is slower than the SDC's 0.75 ns limit at
# ss, read before any edit changes the parasitics (see 2.)
if {[part tree]} {
  set tree_slew_limit 0.75
  set slow_tree_pins {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/A]
    if {![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $tree_slew_limit} { lappend slow_tree_pins [list [$inst getName] $slew] }
  }
}

# Registers on port paths, and the room that each clock leaves them: sign-off
# holds them within 0.5 ns of clk's mean arrival and 0.75 ns of axil_clk's
if {[part clock] || [part skew] || [part paths]} {
  set port_insts [port_registers $block]
  sta::worst_slack_cmd max
  set port_limits [dict create clk 0.5 axil_clk 0.75]
  set clock_means [dict create]
  foreach clock [dict keys $port_limits] { dict set clock_means $clock [mean_clock_arrival $clock] }
}

# 1. Clock nets that carry a far load
# The tree's far-sink buffers (clock_reach_*) hang 470 to 650 um of wire on
# a leaf net, which slowed the clock edge at the leaf's own registers (199.7 ps
# at tt on readout_slot[8]). The loads split into near and far ones, and one
# side goes behind a new clkbuf_8, which makes it about 0.25 ns later: far
# loads behind a buffer beside the driver, near loads behind a buffer at
# their centre. The side taken is the one whose port registers have the
# more room before their limit from the mean (a side with none has all the
# room), the earlier side on a tie. A first try that always moved the far
# loads took readout_bank to 0.93 ns past the mean of axil_clk, and one that
# moved the earlier side would have taken the late capture_b registers past
# clk's. A slow net without a far load gets a larger driver.
if {[part clock]} {
  proc nominal {pin} {
    lassign [latency $pin] low high
    return [expr {($low + $high) / 2.0}]
  }
  # Clock pins of the registers and SRAMs at or below a load, through clock
  # buffers, inverters and gates
  proc clock_sinks {iterm depth} {
    set inst [$iterm getInst]
    if {[is_sequential $inst] && ![string match *dlclkp* [[$inst getMaster] getName]]} {
      return [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
    if {$depth == 0 || ![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} { return {} }
    set found {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend found {*}[clock_sinks $load [expr {$depth - 1}]] }
      }
    }
    return $found
  }
  # The mean arrival of the clock pins below a set of loads, and the least
  # room that their port registers have before their clock's limit
  proc side_figures {iterms} {
    sta::worst_slack_cmd max
    set times {}
    set room 1e9
    foreach iterm $iterms {
      foreach pin [clock_sinks $iterm 4] {
        set time [nominal $pin]
        lappend times $time
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $::port_insts $name]} continue
        foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
          if {![dict exists $::port_limits $clock]} continue
          set left [expr {[dict get $::clock_means $clock] + [dict get $::port_limits $clock] - $time}]
          set room [expr {min($room, $left)}]
        }
      }
    }
    if {![llength $times]} { return [list "" $room] }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $room]
  }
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
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_load_um} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {[llength $far] && [llength $near]} {
      lassign [side_figures $near] near_time near_room
      lassign [side_figures $far] far_time far_room
      if {$far_room > $near_room || ($far_room == $near_room && ($far_time eq "" || ($near_time ne "" && $far_time <= $near_time)))} {
        set moved $far
        set side far
        set bx [expr {$dx / double($dbu)}]
        set by [expr {$dy / double($dbu)}]
      } else {
        set moved $near
        set side near
        set sx 0
        set sy 0
        foreach iterm $near {
          lassign [[$iterm getInst] getLocation] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set bx [expr {$sx / double([llength $near]) / $dbu}]
        set by [expr {$sy / double([llength $near]) / $dbu}]
      }
      set pins [lmap iterm $moved {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set buffer clock_split_[incr isolated]
      set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets $name]] : {}}]
      insert_buffer -buffer_cell [lib_cell clkbuf_8] {*}$on_net -load_pins $pins \
        -location [list $bx $by] -buffer_name $buffer -net_name ${buffer}_net
      set show [lmap value [list $near_time $far_time $near_room $far_room] {expr {$value eq "" || $value >= 1e9 ? "-" : [format %.3f $value]}}]
      edit_note [format "clock slew: %s, %d near and %d far load(s) of %s, registers at %s and %s ns, port room %s and %s ns; the %s side behind %s (clkbuf_8)" \
        $name [llength $near] [llength $far] [$driver_inst getName] {*}$show $side $buffer]
    } else {
      set master [[$driver_inst getMaster] getName]
      set sizes {sky130_fd_sc_hd__clkbuf_1 clkbuf_4 sky130_fd_sc_hd__clkbuf_2 clkbuf_4 sky130_fd_sc_hd__clkbuf_4 clkbuf_8 sky130_fd_sc_hd__clkbuf_8 clkbuf_16}
      if {[dict exists $sizes $master]} {
        set larger [dict get $sizes $master]
        replace_cell [get_cells [$driver_inst getName]] [lib_cell $larger]
        edit_note "clock slew: $name, driver [$driver_inst getName] $master resized to $larger"
      } else {
        # The tree builder's dummy loads (clkload*) only balance the tree.
        # On such a net sign-off of run leg_balance read 153.7 ps at tt
        # against 150 ps (clknet_3_2_0 of u_queue_b.g_queue[1].g_entry[3],
        # 0.14 pF with a clkinv_4 dummy load), so they go down to clkinv_1.
        set shrunk {}
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          set load_master [[$load getMaster] getName]
          if {[string match clkload* [$load getName]] && [string match sky130_fd_sc_hd__clkinv_* $load_master] \
              && $load_master ne "sky130_fd_sc_hd__clkinv_1"} {
            replace_cell [get_cells [$load getName]] [lib_cell clkinv_1]
            lappend shrunk [$load getName]
          }
        }
        if {[llength $shrunk]} {
          edit_note "clock slew: $name, driver [$driver_inst getName] $master has no larger size and no far load; dummy load(s) [join $shrunk {, }] to clkinv_1"
        } else {
          edit_note "clock slew: $name, driver [$driver_inst getName] $master has no larger size, no far load and no dummy load; left as it is"
        }
      }
    }
  }
  edit_note "clock slew: [dict size $slow_nets] net(s) over $clock_slew_limit ns at the slow corner"
}

# 2. Long legs of the tree's upper nets
# The root buffer at the clk pin drives two legs: about 700 um to the gated
# branches' first buffer (delaybuf_32_clk) and 1.7 mm to the free-running
# registers' first buffer (clkbuf_regs_0_clk), whose input had 1.11 ns of
# slew at ss in run route_closure. Each leg of such a net gets the same
# number of clkbuf_16s, evenly spaced along it, so that every leg has the
# same cells at the same shares of its wire and the balance holds at each
# corner. Three clkbuf_2 ahead of each other buffer, as in run
# reset_closure, balanced the legs at ss alone: at ff the registers' leg
# came out about 0.29 ns later than the gated branches' (0.55 ns for the
# three, 0.26 ns for the clkbuf_16), and 389 scan shift and crossing paths
# missed hold there. One clkbuf_16 halfway along each leg (run leg_balance)
# left the root net with 850 um to the registers' leg's buffer, whose input
# sign-off then read at 0.83 ns at ss. So the count is set by the longest
# leg, one buffer for every 600 um of it less one, and at least one. The
# edits of 1. stand below these nets.
if {[part tree]} {
  set tree_segment_um 600.0
  set handled [dict create]
  foreach entry [lsort -real -decreasing -index 1 $slow_tree_pins] {
    lassign $entry name slew
    if {[dict exists $handled $name]} {
      edit_note [format "tree slew: %s/A at %.3f ns at ss, driven now along its own leg" $name $slew]
      continue
    }
    set inst [$block findInst $name]
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "close edits: clock net [$net getName] has no driving cell" }
    lassign [$driver getLocation] x0 y0
    set legs_here [list [list $inst clock_leg]]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$iterm isOutputSignal] || $other eq $inst} continue
      if {[string match sky130_fd_sc_hd__clkbuf_* [[$other getMaster] getName]]} {
        lappend legs_here [list $other clock_even]
        dict set handled [$other getName] 1
      }
    }
    set longest 0.0
    foreach leg $legs_here {
      lassign [[lindex $leg 0] getLocation] x y
      set longest [expr {max($longest, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    }
    set count [expr {max(1, int(ceil($longest / $tree_segment_um)) - 1)}]
    # Antenna diodes on the split net, each with the pin that it sits
    # nearest, among the driver and the legs' loads
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} { lappend diodes $iterm }
    }
    foreach leg $legs_here {
      lassign $leg load prefix
      lassign [$load getLocation] x y
      set load_iterm [$load findITerm A]
      # From the load back to the driver, so that each buffer drives the
      # next one down the leg. insert_buffer adds a number to the name, so
      # each new buffer is found as the driver of the pin it took over.
      for {set k $count} {$k >= 1} {incr k -1} {
        set share [expr {double($k) / ($count + 1)}]
        set buffer [expr {$prefix eq "clock_leg" ? "clock_leg_[incr legs]" : "clock_even_[incr evens]"}]
        insert_buffer -buffer_cell [lib_cell clkbuf_16] -load_pins [get_pins [[$load_iterm getInst] getName]/A] \
          -location [list [expr {($x0 + $share * ($x - $x0)) / $dbu}] [expr {($y0 + $share * ($y - $y0)) / $dbu}]] \
          -buffer_name $buffer -net_name ${buffer}_net
        set load_iterm [[pin_driver $load_iterm] findITerm A]
      }
    }
    # A diode that protected a leg's load stays beside it, so it goes to the
    # net that now reaches that load. Left on the driver's net, the diodes
    # of delaybuf_32_clk kept clk_root30719 running 1,650 um to them, and
    # sign-off read 0.845 ns of slew at ss on them (run closing_order).
    set diodes_moved 0
    foreach diode $diodes {
      lassign [[$diode getInst] getLocation] dx dy
      set nearest_um [expr {(abs($dx - $x0) + abs($dy - $y0)) / double($dbu)}]
      set nearest ""
      foreach leg $legs_here {
        set load [lindex $leg 0]
        lassign [$load getLocation] x y
        set um [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$um < $nearest_um} { set nearest_um $um; set nearest $load }
      }
      if {$nearest eq ""} continue
      $diode disconnect
      $diode connect [[$nearest findITerm A] getNet]
      incr diodes_moved
    }
    edit_note [format "tree slew: %s/A at %.3f ns at ss; %d leg(s) of %s, longest %.0f um, %d clkbuf_16 evenly along each; %d of %d antenna diode(s) moved to their load's net" \
      $name $slew [llength $legs_here] [$driver getName] $longest $count $diodes_moved [llength $diodes]]
  }
  edit_note "tree slew: [llength $slow_tree_pins] clock buffer input(s) over $tree_slew_limit ns at ss"
}

# 3. Port registers clocked early
# The release unit's registers sat on leaves 0.55 ns before the mean arrival
# at ss (215 of 1510 port registers beyond 0.5 ns in run route_closure, none
# late). Each leaf buffer that clocks an early port register gets a clkbuf_2
# ahead of it, as often as its earliest port register needs, while its latest
# stays within the aim. This part comes after the tree's legs, on parasitics
# read again: ahead of them in run leg_balance it left nothing early, and
# sign-off then found 156 of 1510 port registers more than 0.5 ns from the
# mean once the legs had moved the registers' tree later.
if {[part skew]} {
  estimate_parasitics -placement
  read_spef $spef
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk]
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
}

# 4. Port registers clocked late
# After the tree's legs were balanced with clkbuf_16s in run leg_balance,
# the read channel's chain ends sat on leaves 0.57 ns (u_compare.capture_a,
# leaf 53) and 0.64 ns (capture_b, leaf 55) after clk's mean arrival at ss,
# past sign-off's 0.5 ns, and scan_out[6] and [7] missed setup by 0.15 ns;
# a leaf of the same tree 83 to 182 um off (leaf 52) was at +0.26 ns. Each
# port register more than the aim (0.35 ns) after its clock's mean moves to
# the nearest leaf of its own tree (same clock, same gate) within 400 um
# whose output is at most 0.3 ns after the mean, through a copy of that
# leaf buffer placed among the moved registers (below), and the nets that
# change lose their wires to be routed again. The arrivals are
# read on the extracted wires with placement estimates on the nets that the
# edits above made, which read about 0.1 ns early on those leaves against
# the routed figure. The ff and tt sessions repair the hold that the earlier
# clock moves.
if {[part skew]} {
  set late_aim $port_skew_aim
  set leaf_aim 0.3
  set late_reach_um 400.0
  estimate_parasitics -placement
  read_spef $spef
  sta::worst_slack_cmd max
  set late_means [dict create]
  foreach clock [dict keys $port_limits] { dict set late_means $clock [mean_clock_arrival $clock] }
  proc nominal_arrival {pin} {
    set times [latency $pin]
    if {![llength $times]} { return "" }
    lassign $times low high
    return [expr {($low + $high) / 2.0}]
  }
  # Leaf buffers of the tree builder by clock and tree, with their output's
  # arrival
  set late_leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree]} continue
    set pin [get_pins [$inst getName]/X]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} continue
    set time [nominal_arrival $pin]
    if {$time eq ""} continue
    lassign [$inst getLocation] x y
    lappend late_leaves [list $inst [lindex $clocks 0] $tree $time $x $y]
  }
  set moved_late 0
  set late_groups [dict create]
  set rerouted [dict create]
  dict for {name inst} $port_insts {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} continue
    set pin [get_pins $name/CLK]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || ![dict exists $late_means [lindex $clocks 0]]} continue
    set clock [lindex $clocks 0]
    set mean [dict get $late_means $clock]
    set time [nominal_arrival $pin]
    if {$time eq "" || $time - $mean <= $late_aim} continue
    set leaf [pin_driver $clock_iterm]
    if {$leaf eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree]} {
      edit_note [format "late port: %s at %+.3f ns, not on a leaf of the tree builder; left as it is" $name [expr {$time - $mean}]]
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_um 1e9
    foreach entry $late_leaves {
      lassign $entry other other_clock other_tree other_time ox oy
      if {$other_clock ne $clock || $other_tree ne $tree || $other_time - $mean > $leaf_aim} continue
      set um [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
      if {$um <= $late_reach_um && $um < $best_um} {
        set best $entry
        set best_um $um
      }
    }
    if {$best eq ""} {
      edit_note [format "late port: %s at %+.3f ns on %s, no leaf of its tree within %.0f um at most %.1f ns after the mean; left as it is" \
        $name [expr {$time - $mean}] [$leaf getName] $late_reach_um $leaf_aim]
      continue
    }
    lassign $best target - - target_time
    dict lappend late_groups "[$target getName] [$leaf getName]" $clock_iterm
    incr moved_late
    edit_note [format "late port: %s at %+.3f ns on %s, to a copy of %s (%+.3f ns at its output, %.0f um off)" \
      $name [expr {$time - $mean}] [$leaf getName] [$target getName] [expr {$target_time - $mean}] $best_um]
  }
  # Hung straight on the earlier leaf's net, run closing_order's registers
  # drew that net up to 332 um out, and sign-off read 229.5 ps of clock-pin
  # slew at tt and the moved registers 0.51 ns late. So the late registers
  # of one leaf get a copy of the earlier leaf buffer among them, fed from
  # that buffer's own input net: they take its arrival without loading its
  # output.
  set late_copies 0
  dict for {key clock_iterms} $late_groups {
    lassign $key target_name leaf_name
    set target [$block findInst $target_name]
    set sx 0
    set sy 0
    foreach clock_iterm $clock_iterms {
      lassign [[$clock_iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set count [llength $clock_iterms]
    set copy_name clock_copy_[incr late_copies]
    set copy [odb::dbInst_create $block [$target getMaster] $copy_name]
    $copy setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $copy setPlacementStatus PLACED
    set parent [[$target findITerm A] getNet]
    [$copy findITerm A] connect $parent
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach clock_iterm $clock_iterms {
      set old_net [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $copy_net
      dict set rerouted [$old_net getName] $old_net
    }
    dict set rerouted [$parent getName] $parent
    edit_note [format "late port: %s, a copy of %s (%s) on its input net, clocks %d register(s) of %s" \
      $copy_name $target_name [[$target getMaster] getName] $count $leaf_name]
  }
  dict for {net_name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  edit_note "late port: $moved_late port register(s) moved to $late_copies copies of earlier leaves; [dict size $rerouted] net(s) to be routed again"
}

# 4b. Reset synchronizers' second stages (last slow session)
# The tree stage hangs each second stage on an earlier tap (flow/cts.tcl),
# on placement estimates. On the extracted wires of the closing round's
# last slow session, after the tree part's legs, they sit later: 0.105 ns
# (AXI4-Lite) and 0.323 ns (core) after clk's mean at ss in run
# closing_copies, and at the ECO revision's 12.0 ns the reset assertion
# paths then missed in run closing_order: -0.144 ns at axil_phase and
# -0.237 ns into u_ingress_b.crc_state through skid_read_ptr's clear. The
# part runs in the last slow session (20_close_final), since the tree
# part's new legs read about 0.5 ns early on placement estimates in the
# first one. Each stage later than its aim has its tap chain built again
# from the net that it hangs on or a clock buffer net above it, with
# clkbuf_8 repeaters evenly along the way, the fewest count and up to two
# more, and keeps, among those at least 50 ps earlier than the present one
# and no more than 0.3 ns before the mean, the chain whose clock comes
# nearest the aim. Chains are compared on placement estimates, as
# shifts from the present chain's estimate added to its extracted arrival.
# The aims follow the removal checks that an earlier edge shortens, which
# no later ff session repairs: the core stage's reached 0.168 ns at ff in
# run closing_order's sign-off, about a third of an ss shift, so it aims at
# the mean; the AXI4-Lite stage's tap also clocks axil_phase, whose clear
# the stage reaches through a bypass of two gates, so that check moves
# with it, and its other removal checks had 0.44 ns at ff: it aims at
# 0.15 ns before the mean.
# In run reset_taps the AXI4-Lite stage's new chain hung on
# clknet_2_1_0_clk_regs, high in the registers' tree, with its first
# repeater a third of the way to the stage, so that net carried about
# 300 um more wire; the subtree came later, and sign-off read port skew
# 0.526 ns at ss (31 of 1,510 port registers over, against 0.475 ns without
# the part). So the tapped net now gains only a clkbuf_8 input: the new
# chain's first repeater stands at the net's driver and the others evenly
# from there to the stage. The old chain's first repeater stays on its net
# as a dummy load, so that net keeps its load and its wire, and the rest of
# the old chain goes. A chain that makes any other load of the tapped net
# more than reset_disturb later on the estimates is not taken.
# No session lists this part since run reset_chains. There it moved the AXI4-Lite
# stage from +0.112 to about -0.136 ns and the core stage from +0.143 to
# about -0.060 ns at ss (on clknet_1_0_1_clk_regs and clknet_3_1_0_clk_regs,
# both above u_ingress_a.port_beat[45]). Sign-off then read port skew
# 0.507 ns at ss (8 of 1,510 port registers over) and 160.58 ps of
# clock-pin slew at tt at axil_phase and the stage, at the end of the
# chain's last segment. The estimates had shown no other load of either
# tapped net later; both nets' wires were routed again.
if {[part reset]} {
  set reset_aims [dict create u_axil_rst_sync 0.15 u_core_rst_sync 0.0]
  set reset_lead 0.3
  set reset_reach_um 450.0
  set reset_disturb 0.010
  set reset_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  estimate_parasitics -placement
  read_spef $spef
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk]
  proc reset_stage_clock {stage} {
    sta::worst_slack_cmd max
    set times [latency [get_pins [$stage getName]/CLK]]
    if {![llength $times]} { error "close edits: no clock arrival at [$stage getName]/CLK" }
    lassign $times low high
    return [expr {($low + $high) / 2.0}]
  }
  # A chain of count repeaters (at least one) from net's driver to the
  # stage, ending on the sinks, the first at the driver; returns the
  # repeaters
  proc reset_chain {net stage sinks count prefix} {
    global block reset_master
    set driver [pin_driver_of_net $net]
    lassign [$driver getLocation] dx dy
    lassign [$stage getLocation] sx sy
    set repeaters {}
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {($step - 1) / double($count)}]
      set repeater [odb::dbInst_create $block $reset_master ${prefix}_$step]
      $repeater setLocation [expr {round($dx + ($sx - $dx) * $fraction)}] [expr {round($dy + ($sy - $dy) * $fraction)}]
      $repeater setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${prefix}_${step}_net]
      $out setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $out
      set net $out
      lappend repeaters $repeater
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    return $repeaters
  }
  proc pin_driver_of_net {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "close edits: clock net [$net getName] has no driving cell"
  }
  proc reset_drop {repeaters} {
    foreach repeater [lreverse $repeaters] {
      set out [[$repeater findITerm X] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $out
    }
  }
  set reset_rerouted [dict create]
  set reset_chains 0
  foreach sync {u_axil_rst_sync u_core_rst_sync} {
    set stage ""
    foreach inst [$block getInsts] {
      if {[regexp "^${sync}\\.stage2_n" [$inst getName]]} { set stage $inst }
    }
    if {$stage eq ""} { error "close edits: no second stage of $sync" }
    set reset_aim [dict get $reset_aims $sync]
    set now [reset_stage_clock $stage]
    if {$now <= $mean - $reset_aim + 0.05} {
      edit_note [format "reset tap: %s second stage at %+.3f ns from the mean; left as it is" $sync [expr {$now - $mean}]]
      continue
    }
    # The present chain: the reset_tap repeaters from the stage's clock net up
    set tap_net [[$stage findITerm CLK] getNet]
    set sinks [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set old_chain {}
    set source $tap_net
    while {1} {
      set driver [pin_driver_of_net $source]
      if {![string match reset_tap_* [$driver getName]]} break
      set old_chain [linsert $old_chain 0 $driver]
      set source [[$driver findITerm A] getNet]
    }
    # Candidate taps: the chain's source and the clock buffer nets above it
    set candidates [list $source]
    set net $source
    for {set level 0} {$level < 4} {incr level} {
      set driver [pin_driver_of_net $net]
      if {![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      set parent [pin_driver_of_net $net]
      if {![string match sky130_fd_sc_hd__clkbuf_* [[$parent getMaster] getName]]} break
      lappend candidates $net
    }
    estimate_parasitics -placement
    set base_estimate [reset_stage_clock $stage]
    set best ""
    set best_miss 1e9
    set tried 0
    set reset_seen {}
    foreach net $candidates {
      lassign [[pin_driver_of_net $net] getLocation] dx dy
      lassign [$stage getLocation] sx sy
      set fewest [expr {max(1, int(ceil((abs($sx - $dx) + abs($sy - $dy)) / double($dbu) / $reset_reach_um)))}]
      # The net's other loads, and their clock arrivals before the trial
      estimate_parasitics -placement
      set loads_before [dict create]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [latency $load]
        if {[llength $times]} { dict set loads_before $load [lindex $times 1] }
      }
      for {set count $fewest} {$count <= $fewest + 2} {incr count} {
        set trial [reset_chain $net $stage $sinks $count reset_trial]
        estimate_parasitics -placement
        set predicted [expr {$now + [reset_stage_clock $stage] - $base_estimate}]
        set disturb 0.0
        dict for {load before} $loads_before {
          set times [latency $load]
          if {![llength $times]} { error "close edits: no clock arrival at [get_full_name $load] in a reset tap trial" }
          set disturb [expr {max($disturb, [lindex $times 1] - $before)}]
        }
        reset_drop $trial
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $tap_net
        }
        incr tried
        lappend reset_seen [format "%s/%d:%+.3f (others %+.3f)" [$net getName] $count [expr {$predicted - $mean}] $disturb]
        if {$disturb > $reset_disturb} continue
        if {$predicted < $mean - $reset_lead || $predicted > $now - 0.05} continue
        set miss [expr {abs($predicted - ($mean - $reset_aim))}]
        if {$miss < $best_miss} {
          set best [list $net $count $predicted]
          set best_miss $miss
        }
      }
    }
    if {![llength $old_chain]} {
      edit_note "reset tap: $sync second stage is on no tap chain of the tree stage; left as it is"
      continue
    }
    if {$best eq "" || [lindex $best 2] > $now - 0.05} {
      edit_note [format "reset tap: %s second stage at %+.3f ns from the mean; no chain of %d tried is 50 ps earlier within %.2f ns before the mean (%s); left as it is" \
        $sync [expr {$now - $mean}] $tried $reset_lead [join $reset_seen {, }]]
      continue
    }
    lassign $best net count predicted
    set chain [reset_chain $net $stage $sinks $count reset_close_[incr reset_chains]]
    # The old chain's first repeater stays as its net's dummy load; the
    # rest goes, with the nets that no longer join two pins
    set dummy [lindex $old_chain 0]
    foreach repeater [lreverse [lrange $old_chain 1 end]] {
      set out [[$repeater findITerm X] getNet]
      odb::dbInst_destroy $repeater
      if {![llength [$out getITerms]]} { odb::dbNet_destroy $out }
    }
    set out [[$dummy findITerm X] getNet]
    [$dummy findITerm X] disconnect
    if {![llength [$out getITerms]]} { odb::dbNet_destroy $out }
    dict set reset_rerouted [$net getName] $net
    edit_note [format "reset tap: %s second stage and %d clock pin(s) from %+.3f to about %+.3f ns from the mean at ss, on %s through %d clkbuf_8 (%d chain(s) tried: %s); %s kept as a dummy load, %d old repeater(s) taken out" \
      $sync [llength $sinks] [expr {$now - $mean}] [expr {$predicted - $mean}] [$net getName] $count $tried [join $reset_seen {, }] [$dummy getName] [expr {[llength $old_chain] - 1}]]
  }
  dict for {net_name net} $reset_rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  # Parasitics again after the removed cells: the session's repair stopped
  # with EST-0104 when this part ran alone
  estimate_parasitics -placement
  read_spef $spef
}

# 4c. Slow leaf nets behind the largest clock buffer (last slow session)
# Sign-off of run closing_copies read 150.8 ps at tt against 150 ps on
# three clock pins of u_queue_b.g_queue[1].entry[79]'s net (0.241 ns at
# ss), behind a clkbuf_16 with a far-sink buffer and an inv_6 dummy load,
# with every other check of the base passing. A clock net over the clock
# part's 0.2 ns at ss behind a clkbuf_16 is therefore split. Such a net's clock pins are split in two halves along the
# longer side of their box, and the second half goes onto a copy of the
# driver fed from the driver's own input net and placed at that half's
# centre. Both halves then carry about half the load, so their edges come
# a little earlier and faster. It runs in the last slow session, on the
# extracted wires, so that the tt slew it answers is the routed one.
if {[part leafsplit]} {
  proc pin_driver_of_net {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "close edits: clock net [$net getName] has no driving cell"
  }
  estimate_parasitics -placement
  read_spef $spef
  sta::worst_slack_cmd max
  set split_nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set split_nets [$net getName] $net }
  }
  set split_count 0
  dict for {name net} $split_nets {
    set driver [pin_driver_of_net $net]
    if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} continue
    # The tree builder's dummy loads stay with the driver
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
      lappend sinks $iterm
    }
    if {[llength $sinks] < 4} continue
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set ordered [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set sx 0
    set sy 0
    foreach entry $half {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clock_half_[incr split_count]]
    $copy setLocation [expr {$sx / [llength $half]}] [expr {$sy / [llength $half]}]
    $copy setPlacementStatus PLACED
    set input [[$driver findITerm A] getNet]
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block clock_half_${split_count}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach entry $half {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach rerouted [list $net $input] {
      set wire [$rerouted getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    edit_note [format "leaf split: %s, %d clock pin(s) behind %s (clkbuf_16); %d of them onto clock_half_%d, a copy on its input net" \
      $name [llength $sinks] [$driver getName] [llength $half] $split_count]
  }
  edit_note "leaf split: $split_count slow leaf net(s) behind a clkbuf_16 split in two"
}

# 5. Port paths through hold delay cells
# Hold repair at ff, which cannot see ss setup, put a dlygate4sd3 (1.21 ns at
# ss) on each path from scan_in[k] to its chain's first SCD pin: -0.524 ns at
# ss in run route_closure. Measured on that database, clkdlybuf4s25_1 gives
# about 0.5 ns at ss and still meets hold at ff (+0.035 to +0.053 ns) and tt
# (+0.12 ns); a smaller cell is taken only where setup still misses the aim.
# With that alone, the first closing round's ff session saw two of the paths
# under its 0.03 ns margin and put a dlygate4sd3 on them again (-0.96 ns at ss
# at sign-off). So the path's other hold cells (clkbuf_2) then become
# clkdlybuf4s15_1 where setup keeps the aim, which adds about 0.055 ns at ff
# for 0.175 ns at ss, and the nets of these paths are written to
# reports/close_guard.txt, which the ff and tt sessions hold from hold repair
# (part guard). This part comes after the tree and late-register edits, on
# parasitics read again, since those move the chain's first flops: run
# late_ports had it ahead of them, and the setup it wrote for the ff session
# was about 0.3 ns too high once u_compare.capture_a had moved to an earlier
# leaf.
if {[part paths]} {
  estimate_parasitics -placement
  read_spef $spef
  set swapped 0
  set ladder {clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_2}
  set guard_file [open $build/reports/close_guard.txt w]
  set budget_file [open $build/reports/close_guard_setup.txt w]
  proc port_slack {port} {
    return [get_property [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0] slack]
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $port_skip_inputs} continue
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_aim} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[regexp {^(.*)/X$} [get_property $pin full_name] -> cell]} { lappend cells $cell }
    }
    foreach cell $cells {
      set master [get_property [get_cells $cell] ref_name]
      if {![string match sky130_fd_sc_hd__dlygate* $master]} continue
      set slack_before [port_slack $port]
      foreach candidate $ladder {
        replace_cell [get_cells $cell] [lib_cell $candidate]
        set after [port_slack $port]
        if {$after >= $setup_aim} break
      }
      incr swapped
      edit_note [format "port path: %s, %s %s -> %s, slack %.3f -> %.3f ns at ss" $name $cell $master $candidate $slack_before $after]
    }
    foreach cell $cells {
      if {![string match hold* $cell]} continue
      set master [get_property [get_cells $cell] ref_name]
      if {$master ne "sky130_fd_sc_hd__clkbuf_2"} continue
      set slack_before [port_slack $port]
      replace_cell [get_cells $cell] [lib_cell clkdlybuf4s15_1]
      set after [port_slack $port]
      if {$after < $setup_aim} {
        replace_cell [get_cells $cell] [get_lib_cells */$master]
        edit_note [format "port path: %s, %s stays %s (%.3f ns at ss with clkdlybuf4s15_1)" $name $cell $master $after]
      } else {
        incr swapped
        edit_note [format "port path: %s, %s %s -> clkdlybuf4s15_1, slack %.3f -> %.3f ns at ss" $name $cell $master $slack_before $after]
      }
    }
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set net [[$block findBTerm [get_full_name $pin]] getNet]
      } else {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
      puts $guard_file [$net getName]
    }
    puts $budget_file [list $name [format %.3f [port_slack $port]]]
  }
  close $guard_file
  close $budget_file
  edit_note "port path: $swapped hold cell(s) resized"
}

# 6. Slew and load on the routed wires
# The routed-database repair timed the nets that it created with no wire at
# all (EST-0027), so its repeaters were sized for their pins alone: in run
# route_closure wire20607 drove 214 fF, and the first closing round's own
# repeater wire20789 drove 188 fF against 181 fF. Placement estimates are
# made the source for every changed net, the extracted wires are read again
# over the nets that they still describe, and slew and load are repaired
# with margins of 20% against the detours that the estimates leave out
# (1.61 ns extracted against 1.15 ns estimated on place17849's net). At 30%
# a trial resized 791 cells and added 168 buffers.
if {[part repair]} {
  estimate_parasitics -placement
  read_spef $spef
  set_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_use [get_lib_cells sky130_fd_sc_hd__dlygate*]
  edit_note "repair: slew and load repaired with 20% margins on extracted wires and placement estimates"
}

# 7. SRAM outputs routed the long way
# OpenSTA takes no limit from the SRAM view's bus-level max_capacitance
# (27.56 fF on dout0 and dout1), so repair never sees these nets, while
# sign-off holds each pin to it. The first detailed route took
# u_queue_a.u_sram0.read_data[0] 66 um west on met3 and back on met1 to a
# flop 15 um above its pin (29.4 fF extracted at ss before the closing
# round), and every reroute of that net alone found a detour again
# (27.91 fF at sign-off of run closing_order), since the nets around its
# pin kept their wires. A net driven by an SRAM output whose extracted load
# passes 80% of the limit loses its wires, with the wires of every net of
# the cells within 6 um of the box from its pin to its loads, so that the
# router lays them out together. That did not remove the detour: sign-off
# read 27.45 fF (run closing_copies) and 27.85 fF (run reset_taps) after
# the last slow session's reroute. So that session (part macrodiodes) also
# takes the net's antenna diodes off, about 1 fF each.
if {[part macro]} {
  set macro_cap_limit 27.56e-15
  set macro_reach [expr {round(6.0 * $dbu)}]
  set macro_long 0
  set macro_cleared [dict create]
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set sta_net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      set load [$sta_net capacitance $scene max]
      if {$load <= 0.8 * $macro_cap_limit} continue
      incr macro_long
      set box [$iterm getBBox]
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      foreach other [$net getITerms] {
        lassign [[$other getInst] getLocation] x y
        set x1 [expr {min($x1, $x)}]; set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]; set y2 [expr {max($y2, $y)}]
      }
      set x1 [expr {$x1 - $macro_reach}]; set y1 [expr {$y1 - $macro_reach}]
      set x2 [expr {$x2 + $macro_reach}]; set y2 [expr {$y2 + $macro_reach}]
      # In the last slow session the net's antenna diodes go too: each
      # adds about 1 fF at the pin, and the route step's antenna repair
      # puts one back where the rerouted wire breaks the rule
      set diodes_removed 0
      if {[part macrodiodes]} {
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[string match sky130_fd_sc_hd__diode_* [[$cell getMaster] getName]]} {
            odb::dbInst_destroy $cell
            incr diodes_removed
          }
        }
      }
      set nets_here [dict create [$net getName] $net]
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMax] < $x1 || [$cbox xMin] > $x2 || [$cbox yMax] < $y1 || [$cbox yMin] > $y2} continue
        foreach cell_iterm [$cell getITerms] {
          set cell_net [$cell_iterm getNet]
          if {$cell_net ne "NULL" && [$cell_net getSigType] ni {POWER GROUND}} { dict set nets_here [$cell_net getName] $cell_net }
        }
      }
      dict for {net_name cleared_net} $nets_here {
        set wire [$cleared_net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set macro_cleared $net_name 1
      }
      edit_note [format "macro output: %s/%s drives %.2f fF (limit %.2f fF); %d antenna diode(s) removed, %d net(s) around it to be routed again" \
        [$inst getName] [[$iterm getMTerm] getName] [expr {$load * 1e15}] [expr {$macro_cap_limit * 1e15}] $diodes_removed [dict size $nets_here]]
    }
  }
  edit_note "macro output: $macro_long SRAM output net(s) over 80% of the pin's load limit; [dict size $macro_cleared] net(s) to be routed again"
  # The router names each new diode ANTENNA_<n+1>, after the n diodes that
  # the block holds; with one removed that name was taken, and the route
  # step's antenna repair crashed in dbInst::getBBox (signal 11, run
  # reset_chains). The diodes left are numbered 1 to n again, as in
  # flow/lp/routed_edits.tcl.
  if {[part macrodiodes]} {
    set diode_numbers [dict create]
    foreach cell [$block getInsts] {
      if {[regexp {^ANTENNA_(\d+)$} [$cell getName] -> number]} { dict set diode_numbers $number $cell }
    }
    set diode_count [dict size $diode_numbers]
    set diode_free {}
    for {set number 1} {$number <= $diode_count} {incr number} {
      if {![dict exists $diode_numbers $number]} { lappend diode_free $number }
    }
    set diode_renumbered 0
    foreach number [lsort -integer [dict keys $diode_numbers]] {
      if {$number <= $diode_count} continue
      set to [lindex $diode_free $diode_renumbered]
      if {![[dict get $diode_numbers $number] rename ANTENNA_$to]} { error "close edits: ANTENNA_$number could not become ANTENNA_$to" }
      incr diode_renumbered
    }
    if {$diode_renumbered != [llength $diode_free]} { error "close edits: $diode_renumbered diodes renumbered for [llength $diode_free] free numbers" }
    edit_note "macro output: $diode_renumbered diode(s) renumbered into the numbers 1 to $diode_count"
  }
}

# Guard (ff and tt sessions)
# The nets of the port paths that part paths resized are held from hold
# repair, so that a session that cannot see ss setup does not lengthen them
# again. Their hold at ff and tt is what sign-off then reports.
if {[part guard]} {
  set file [open $build/reports/close_guard.txt]
  set held 0
  foreach name [lsort -unique [split [string trim [read $file]] "\n"]] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "close edits: no net $name in the guard list" }
    $net setDoNotTouch 1
    incr held
  }
  close $file
  edit_note "guard: $held port-path nets held from hold repair"
}

# Port paths at ff
# Held from hold repair, the scan_in paths still missed hold at ff in run
# leg_balance, down to -0.082 ns (scan_in[2] at u_compare.capture_a[4]), with
# 0.22 to 0.40 ns of setup left at ss. The ss session writes each port's
# setup slack to reports/close_guard_setup.txt, and here each hold cell on a
# port's worst hold path takes the next cell up the ladder that adds hold and
# whose cost at ss stays within that slack, less 0.05 ns, one step at a time
# while hold is under the margin. The ladder has both drive strengths of the
# delay buffers, since steps of one strength alone left scan_in[1] at
# -0.003 ns with 0.084 ns of that slack unspent. The cost at ss is the
# step's delay at ff times 3.3: these cells measured 3.0 (clkbuf_2) to 3.2
# (clkdlybuf4s25_1) times their ff delay at ss in that run. The last slow session and sign-off time the result at ss.
if {[part guard] && $close_role eq "fast"} {
  set hold_aim 0.03
  set ss_ratio 3.3
  set ss_reserve 0.05
  set ladder_up {clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s15_1 clkdlybuf4s18_2 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s25_1 clkdlybuf4s50_2 clkdlybuf4s50_1}
  set file [open $build/reports/close_guard_setup.txt]
  set budgets [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} { error "close edits: unreadable line in close_guard_setup.txt: $line" }
    dict set budgets {*}$line
  }
  close $file
  proc port_hold {port} {
    return [get_property [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0] slack]
  }
  set stepped 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {![dict exists $budgets $name]} continue
    set budget [expr {[dict get $budgets $name] - $ss_reserve}]
    set spent 0.0
    set start [port_hold $port]
    set slack $start
    set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    set cells {}
    foreach point [get_property $path points] {
      if {[regexp {^(hold[0-9]+)/X$} [get_property [get_property $point pin] full_name] -> cell]} { lappend cells $cell }
    }
    set open $cells
    while {$slack < $hold_aim && [llength $open]} {
      set next {}
      foreach cell $open {
        if {$slack >= $hold_aim} break
        set master [string map {sky130_fd_sc_hd__ {}} [get_property [get_cells $cell] ref_name]]
        set at [lsearch -exact $ladder_up $master]
        if {$at < 0} continue
        set taken 0
        foreach candidate [lrange $ladder_up [expr {$at + 1}] end] {
          replace_cell [get_cells $cell] [lib_cell $candidate]
          set after [port_hold $port]
          set cost [expr {($after - $slack) * $ss_ratio}]
          if {$after > $slack && $spent + $cost <= $budget} {
            set taken 1
            break
          }
        }
        if {!$taken} {
          replace_cell [get_cells $cell] [lib_cell $master]
          continue
        }
        set spent [expr {$spent + $cost}]
        set slack $after
        incr stepped
        lappend next $cell
      }
      set open $next
    }
    edit_note [format "port hold: %s, %.3f -> %.3f ns at ff, about %.3f of %.3f ns spent at ss" $name $start $slack $spent $budget]
  }
  edit_note "port hold: $stepped step(s) up the ladder"
}

# AXI4-Lite inputs in shift mode, at ff and tt
# These sessions time func mode alone, and sign-off of run leg_balance found
# axil_rready to u_regs.state[0] at -0.053 ns at ff and -0.032 ns at tt in
# shift mode while func mode met hold on it (+0.033 ns at ff). The shift SDC
# counts these inputs from clk's register nearest the mean, not axil_clk's
# (0.074 ns later at ff), and its case analysis opens a path 0.16 ns
# shorter. So the database is written, a session of its own times the
# AXI4-Lite inputs' hold in shift mode on these parasitics, and each input
# under the margin gets a delay cell on the net after its input buffer,
# up the dlygate ladder until func mode shows the delay that shift mode
# lacked. Setup has room: these inputs' budget is 10 ns of axil_clk's
# 25 ns in func and of 40 ns in shift.
if {[part guard] && $close_role in {fast typical}} {
  proc port_hold {port} {
    return [get_property [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0] slack]
  }
  set shift_aim 0.03
  set shift_db $build/reports/shift_hold_$tag.odb
  set shift_script $build/reports/shift_hold_$tag.tcl
  write_db $shift_db
  set file [open $shift_script w]
  puts $file "source flow/config.tcl"
  puts $file "set corner $corner"
  puts $file "source flow/load.tcl"
  puts $file "read_db $shift_db"
  puts $file "source flow/rc.tcl"
  puts $file "set ::clock_tree_built 1"
  puts $file "estimate_parasitics -placement"
  puts $file "read_spef $spef"
  puts $file "read_sdc constraints/weald_iov_shift.sdc"
  puts $file {foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {![string match axil_* $name] || $name eq "axil_rst_n"} continue
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
  if {$path eq ""} continue
  puts "shift hold: [list $name [get_property $path slack]]"
}}
  close $file
  exec openroad -exit -no_init -threads $threads $shift_script > $build/logs/shift_hold_$tag.log 2>@1
  set shift_slacks [dict create]
  set file [open $build/logs/shift_hold_$tag.log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^shift hold: (.*)$} $line -> entry]} { dict set shift_slacks {*}$entry }
  }
  close $file
  if {![dict size $shift_slacks]} { error "close edits: the shift-mode session timed no AXI4-Lite input (see $build/logs/shift_hold_$tag.log)" }
  file delete $shift_db
  set shift_ladder {dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1}
  set shift_delayed 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {![dict exists $shift_slacks $name]} continue
    set shift [dict get $shift_slacks $name]
    if {$shift >= $shift_aim} continue
    set need [expr {$shift_aim - $shift}]
    set shift_before [port_hold $port]
    set bterm [$block findBTerm $name]
    set first ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} { set first [$iterm getInst] }
    }
    if {$first eq ""} { error "close edits: no input buffer on $name" }
    set out ""
    foreach iterm [$first getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} { error "close edits: the input buffer of $name drives no net" }
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    lassign [$first getLocation] x y
    set buffer shift_hold_[incr shift_delayed]
    set load_iterm [lindex [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    insert_buffer -buffer_cell [lib_cell [lindex $shift_ladder 0]] -net [get_nets [$out getName]] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer -net_name ${buffer}_net
    set buffer [[pin_driver $load_iterm] getName]
    foreach candidate $shift_ladder {
      replace_cell [get_cells $buffer] [lib_cell $candidate]
      set shift_after [port_hold $port]
      if {$shift_after - $shift_before >= $need} break
    }
    edit_note [format "shift hold: %s, %.3f ns in shift at %s; %s (%s) after its input buffer adds %.3f ns" \
      $name $shift $corner $buffer $candidate [expr {$shift_after - $shift_before}]]
  }
  edit_note "shift hold: $shift_delayed delay cell(s) on AXI4-Lite inputs"
}

close $edit_log
