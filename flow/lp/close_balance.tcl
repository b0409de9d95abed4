# Balance buffers, slow tree nets and registers on the tree's upper nets, in
# the first session of the derivative's third closing round
# (flow/lp/close_prepare.tcl, LP_PREPARE_EDITS_3 in flow/lp.mk), on the
# second round's database with its extracted parasitics at ss
#
# The second round's whole sign-off left four findings in the clock tree,
# read at ss from its own parasitics:
# 1. The released tree edit (flow/close_edits.tcl, part tree) had put three
#    clkbuf_2 ahead of 9 leaves of clknet_4_5__leaf_clk_regs (second round)
#    and 8 of clknet_4_7__leaf_clk_regs (first round), to balance the
#    clkbuf_16 leg that it gave each net's far leaf. On these nets the
#    chains added 0.94 to 1.13 ns (6.02 ns at the net, 7.14 ns at
#    clkbuf_leaf_8_clk_regs), which took axil_phase's register 1.17 ns
#    past the port registers' mean (port skew and -0.624 ns on the output),
#    and u_compare.capture_a[33] to -0.174 ns into the enable of
#    u_synth_clock_gate_15, whose clock arrives 4 ns earlier. The chains on
#    nets other than the root buffer's come out, and each leaf hangs from
#    its net again. Their legs come out as well: the second round's tree
#    moves (flow/lp/close_tree.tcl) brought each leg's leaf within about
#    the reach of the net's other leaves, and with the chains gone a leg
#    would make its leaf about 0.5 ns later than the others. The root
#    buffer's chain is the released revision's balance of its two legs,
#    measured on a fast net, and stays.
# 2. clknet_4_5__leaf_clk_regs, 0.46 pF on a clkbuf_16 over 620 x 600 um,
#    had 0.70 ns at its driver and 0.74 ns at its slowest load, against the
#    0.75 ns limit; the leaves that take the chains' place load it more. A
#    tree net whose slowest load (other than a diode) sees more than 0.6 ns
#    (the limit less 20%) splits its loads: those farther from the driver
#    than 60% of its farthest load go behind copies of the driver, one for
#    each side of it that has such loads, placed beside it and driven from
#    the same net. Each driver then carries a share of
#    the load, and the tree keeps its number of stages.
# 3. Ten clock pins had more than 150 ps at tt (up to 304 ps), all of them
#    registers hanging from nets of the tree's upper levels beside clock
#    buffers (clknet_4_2__leaf_clk_regs, clknet_4_3__leaf_clk_regs, two
#    of the released clock edit's split nets and two nets of gated
#    branches). The released clock edit gives such a net a larger driver,
#    and these drivers are clkbuf_16 already. The registers of such a net,
#    where one of them sees more than 0.2 ns at ss (the released clock
#    edit's bar for 150 ps at tt), go behind a clock buffer of their own at
#    their centre: clkbuf_4 for up to four registers, clkbuf_8 for up to
#    eight, clkbuf_16 above. Their
#    clock comes about 0.2 to 0.3 ns later, closer to that of the leaves'
#    registers.
# Slews are read before any edit. The new and moved cells are legalized
# with every other cell held, and flow/lp/close_prepare.tcl then clears the
# wires of every changed net for the round's route step.

source flow/lp/clock.tcl
set bal_block [ord::get_db_block]
set bal_dbu [$bal_block getDbUnitsPerMicron]
set bal_log [open $build/reports/close_balance_$tag.txt w]
set bal_split_bar 0.6
set bal_register_bar 0.2
set bal_new {}

proc bal_slew {iterm} {
  set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  if {$slew eq ""} { error "close balance: no slew at [$iterm getName]" }
  return $slew
}
proc bal_is_diode {inst} { expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} }
proc bal_is_register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]}
}
proc bal_is_tree_load {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {([string match sky130_fd_sc_hd__clkbuf_* $master] && [[$iterm getMTerm] getName] eq "A")
        || ([string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")}
}
# A new cell of the clock tree, placed at x y (dbu), driven from net input,
# driving a new net
proc bal_new_buffer {name master_name input x y} {
  global bal_block bal_new
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "close balance: no master $master_name" }
  set inst [odb::dbInst_create $bal_block $master $name]
  if {$inst eq "NULL"} { error "close balance: cannot create $name" }
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $bal_block ${name}_net]
  $net setSigType [$input getSigType]
  if {[$input getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$input getNonDefaultRule] }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lappend bal_new $inst
  return $net
}

set tree [clock_tree_nets $bal_block]
set root_buffer_nets {}
foreach name [dict keys $tree] {
  set driver [driver_of [$bal_block findNet $name]]
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
  if {[llength [[[$driver findITerm A] getNet] getBTerms]]} { lappend root_buffer_nets $name }
}

# Findings, before any edit
set chains {}
set split_nets {}
set register_nets {}
foreach name [dict keys $tree] {
  set net [$bal_block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
  set worst 0.0
  set tree_loads 0
  set registers {}
  set register_worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [bal_is_diode [$iterm getInst]]} continue
    set slew [bal_slew $iterm]
    if {$slew > $worst} { set worst $slew }
    if {[bal_is_tree_load $iterm]} { incr tree_loads }
    if {[bal_is_register_clock $iterm]} {
      lappend registers $iterm
      if {$slew > $register_worst} { set register_worst $slew }
    }
    # 1. A balance chain that starts on this net
    set inst [$iterm getInst]
    if {[string match clock_even_* [$inst getName]] && ![string match clock_even_* [$driver getName]] && $name ni $root_buffer_nets} {
      set last $inst
      while {1} {
        set next ""
        foreach load [[[$last findITerm X] getNet] getITerms] {
          if {![$load isOutputSignal] && [string match clock_even_* [[$load getInst] getName]]} { set next [$load getInst] }
        }
        if {$next eq ""} break
        set last $next
      }
      set delay [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      lappend chains [list $name [$inst getName] $delay]
    }
  }
  if {$worst > $bal_split_bar && $name ni $root_buffer_nets} {
    lappend split_nets [list $name $worst]
  }
  if {$tree_loads > 0 && [llength $registers] && $register_worst > $bal_register_bar} {
    lappend register_nets [list $name $register_worst [lmap iterm $registers {$iterm getName}]]
  }
}

# 1. Balance chains out
set removed 0
foreach entry $chains {
  lassign $entry name head delay
  set net [$bal_block findNet $name]
  set inst [$bal_block findInst $head]
  set chain {}
  while {$inst ne "NULL" && [string match clock_even_* [$inst getName]]} {
    lappend chain $inst
    set out [[$inst findITerm X] getNet]
    set next "NULL"
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal] && [string match clock_even_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    set inst $next
  }
  set ends {}
  foreach even $chain {
    set out [[$even findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal] || [string match clock_even_* [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $net
      lappend ends [[$iterm getInst] getName]
    }
  }
  foreach even $chain {
    set out [[$even findITerm X] getNet]
    foreach iterm [$even getITerms] { $iterm disconnect }
    odb::dbInst_destroy $even
    odb::dbNet_destroy $out
    incr removed
  }
  puts $bal_log [format "chain: %d clkbuf_2 from %s out (%.3f ns at ss), %s on %s again" [llength $chain] $head $delay [join $ends ", "] $name]
}
set chain_nets [lsort -unique [lmap entry $chains {lindex $entry 0}]]
puts $bal_log "chains: $removed balance buffers out on [llength $chain_nets] net(s)"
# The legs of those nets out too: with the chains gone, a leg's leaf would
# come about 0.5 ns after the net's other leaves (u_compare.capture_a[58]
# behind clock_leg_128869 set the worst enable path into
# u_synth_clock_gate_15 in a trial of this session)
set legs_out 0
foreach name $chain_nets {
  set net [$bal_block findNet $name]
  foreach iterm [$net getITerms] {
    set leg [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clock_leg_* [$leg getName]]} continue
    set out [[$leg findITerm X] getNet]
    set ends {}
    foreach load [$out getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $net
      lappend ends [[$load getInst] getName]
    }
    foreach pin [$leg getITerms] { $pin disconnect }
    odb::dbInst_destroy $leg
    odb::dbNet_destroy $out
    incr legs_out
    puts $bal_log "leg: [join $ends {, }] on $name again"
  }
}

# 2. Slow tree nets split between their driver and a copy of it
set copies 0
set split_count 0
foreach entry $split_nets {
  lassign $entry name worst
  set net [$bal_block findNet $name]
  set driver [driver_of $net]
  lassign [box_center [$driver getBBox]] dx dy
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [box_center [[$iterm getInst] getBBox]] x y
    if {[bal_is_diode [$iterm getInst]]} { lappend diodes [list $iterm $x $y] } else { lappend loads [list $iterm $x $y] }
  }
  if {[llength $loads] < 2} {
    puts $bal_log [format "split: %s at %.3f ns has one load, left" $name $worst]
    continue
  }
  # The loads farther from the driver than 60% of its farthest load go
  # behind copies of the driver, one for each side of it (west, east, south,
  # north) that has such loads, so that each copy drives one branch. In
  # trials of this session on clknet_4_5__leaf_clk_regs, two groups by
  # place left the farthest leaf, 730 um south, with the driver, and one
  # copy for every far load took 1.7 mm of wire in three directions; the
  # leaves behind them came out 0.65 and 0.43 ns after the mean.
  set reach 0
  foreach load $loads {
    set d [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
    if {$d > $reach} { set reach $d }
  }
  set sides [dict create]
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - $dx) + abs($y - $dy) <= 0.6 * $reach} continue
    if {abs($x - $dx) >= abs($y - $dy)} {
      set side [expr {$x < $dx ? "west" : "east"}]
    } else {
      set side [expr {$y < $dy ? "south" : "north"}]
    }
    dict lappend sides $side $load
  }
  set far_loads [concat {*}[dict values $sides]]
  if {[llength $far_loads] == [llength $loads]} {
    puts $bal_log [format "split: %s at %.3f ns has every load far from its driver, left" $name $worst]
    continue
  }
  set copy_nets [dict create]
  dict for {side group} $sides {
    set copy clock_copy_[incr copies]
    set copy_net [bal_new_buffer $copy [[$driver getMaster] getName] [[$driver findITerm A] getNet] $dx $dy]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
      dict set copy_nets [$iterm getName] $copy_net
    }
    puts $bal_log [format "split: %s at %.3f ns at ss, %s loads (%s) behind %s beside %s" \
      $name $worst $side [join [lmap load $group {[[lindex $load 0] getInst] getName}] ", "] $copy [$driver getName]]
  }
  # Each diode follows its nearest load
  set diode_moves 0
  foreach diode $diodes {
    lassign $diode iterm x y
    set best ""
    set best_d 0
    foreach load $loads {
      set d [expr {abs($x - [lindex $load 1]) + abs($y - [lindex $load 2])}]
      if {$best eq "" || $d < $best_d} { set best $load; set best_d $d }
    }
    set key [[lindex $best 0] getName]
    if {[dict exists $copy_nets $key]} {
      $iterm disconnect
      $iterm connect [dict get $copy_nets $key]
      incr diode_moves
    }
  }
  puts $bal_log [format "split: %s, %d of %d loads and %d diode(s) behind %d copies" $name [llength $far_loads] [llength $loads] $diode_moves [dict size $sides]]
  incr split_count
}

# 3. Registers on nets of the tree's upper levels behind a buffer of their own
set owns 0
foreach entry $register_nets {
  lassign $entry name worst pins
  set net [$bal_block findNet $name]
  set iterms {}
  foreach pin $pins {
    foreach iterm [$net getITerms] { if {[$iterm getName] eq $pin} { lappend iterms $iterm } }
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [box_center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set master [expr {[llength $iterms] <= 4 ? "sky130_fd_sc_hd__clkbuf_4" : ([llength $iterms] <= 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16")}]
  set own clock_own_[incr owns]
  set own_net [bal_new_buffer $own $master $net [mean $xs] [mean $ys]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $own_net
  }
  puts $bal_log [format "registers: %d on %s (worst %.3f ns at ss) behind %s (%s): %s" [llength $iterms] $name $worst $own [string range $master 16 end] [join $pins ", "]]
}
puts $bal_log "$split_count slow net(s) split with $copies copies, $owns register group(s) given a buffer"

# New cells legalized, every other cell held
if {[llength $bal_new]} {
  legalize_only $bal_block $bal_new
  foreach inst $bal_new {
    lassign [$inst getLocation] x y
    puts $bal_log [format "%s (%s) legalized at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($bal_dbu)}] [expr {$y / double($bal_dbu)}]]
  }
}
close $bal_log
puts "close balance: $removed balance buffers and $legs_out leg(s) out, $split_count slow net(s) split with $copies copies, $owns register group(s) given a buffer"
