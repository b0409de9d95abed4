# Slow nets of the clock tree, in the first session of the derivative's
# closing rounds from the second on (flow/lp/close_prepare.tcl), ahead of
# the released edits of the round's setup step
#
# The released edit for a slow tree net (flow/close_edits.tcl, part tree)
# puts a clkbuf_16 halfway to the slow load and three clkbuf_2 ahead of each
# other clock buffer on the net, which it measured at about +0.15 ns on the
# released tree. On the derivative's first round the first of those
# clkbuf_2 took the slow net's edge (0.79 ns) and gave 0.80 ns alone: the
# 16 other leaves of clknet_4_7__leaf_clk_regs came out about 1.2 ns later,
# and sign-off read -0.88 ns of setup from one of them into a clock gate
# clocked 4 ns earlier. The tree builder had left that net's clkbuf_16 at
# the south end of its loads, 1.06 mm tall. Here the driver of a tree net
# whose loads see more than 0.6 ns at ss (the 0.75 ns limit less 20%) goes
# to the centre of its loads, which keeps the number of stages, halves the
# longest branch and adds a little wire ahead of the driver; on the second
# attempt's placement the same move took the worst clock-net slew at global
# route from 1.01 to 0.76 ns. A centre on an SRAM gives way to the nearest
# point beyond that SRAM's nearest edge. The moved drivers' nets lose their
# wires in this session, so that the setup step's extraction leaves them out
# and times them by placement estimates: the released edits that follow see
# the moved tree.

source flow/lp/clock.tcl
set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set tree_bar 0.6
set tree_log [open $build/reports/close_tree_$tag.txt w]
set tree_macros {}
foreach inst [$tree_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tree_macros [$inst getBBox] }
}
set moved_nets {}
set moved 0
sta::worst_slack_cmd max
foreach name [dict keys [clock_tree_nets $tree_block]] {
  set net [$tree_block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
  # The buffer at the clk pin stays there, and a net that lost a stray diode
  # in this session is still timed by its old wire
  if {[llength [[[$driver findITerm A] getNet] getBTerms]]} continue
  if {[info exists stray_nets] && [dict exists $stray_nets $name]} continue
  set worst 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    set slew [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
    lassign [box_center [$load getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {$worst <= $tree_bar || [llength $xs] < 2} continue
  set x [expr {int([mean $xs])}]
  set y [expr {int([mean $ys])}]
  lassign [box_center [$driver getBBox]] x0 y0
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($tree_dbu)}]
  if {$distance < 50.0} {
    puts $tree_log [format "%s: %.3f ns at ss, driver %s already %.0f um from its loads' centre, left" $name $worst [$driver getName] $distance]
    continue
  }
  set where "their centre"
  foreach box $tree_macros {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    # The nearest point 10 um beyond the SRAM's nearest edge
    set step [expr {round((10.0 + $macro_halo) * $tree_dbu)}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] _ x y
    set where "the SRAM edge nearest their centre"
  }
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($tree_dbu)}]
  set box [$driver getBBox]
  $driver setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  lappend moved_nets $name [[[$driver findITerm A] getNet] getName]
  incr moved
  puts $tree_log [format "%s: %.3f ns at ss, %d loads, driver %s moved %.0f um to %s" $name $worst [llength $xs] [$driver getName] $distance $where]
}
puts $tree_log "$moved tree driver(s) moved"

# The moved drivers are legalized here, every other cell held where it is:
# the round's own legalization locks each cell that keeps its master
if {$moved} {
  set moved_insts [lmap {net input} $moved_nets {driver_of [$tree_block findNet $net]}]
  legalize_only $tree_block $moved_insts
  foreach inst $moved_insts {
    lassign [$inst getLocation] x y
    puts $tree_log [format "%s legalized at (%.1f, %.1f)" [$inst getName] [expr {$x / double($tree_dbu)}] [expr {$y / double($tree_dbu)}]]
  }
}
close $tree_log
puts "close tree: $moved tree driver(s) moved to their loads' centre"
