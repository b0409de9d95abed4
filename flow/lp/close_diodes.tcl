# Stray antenna diodes in the derivative's closing rounds from the second
# on: moved in the round's first session (flow/lp/close_prepare.tcl), and
# again after the released edits in its setup step (one of
# LP_CLOSE_EDITS_N in flow/lp.mk, sourced by eco/eco_round.tcl)
#
# A split of a net (a far-load clock buffer, a leg of the tree, a repeater
# halfway along a long wire) moves loads behind a new buffer, but the
# antenna diodes that the router put beside those loads stay on the old
# net. The router then takes the old net out to them again. In the second
# attempt's first round with the released edits, the tree's root net kept a
# diode 1.26 mm from every other pin of it after its far leg had gone behind
# a clkbuf_16, and read 1.435 ns of slew at ss in sign-off (0.855 ns before
# the round). A diode farther than 50 um from every other pin of its net
# goes beside the nearest of them and is legalized there with every other
# cell held, and its net is routed again; the route step's antenna check
# then judges the new wire. A first version removed such diodes, and the
# routing after it crashed in the router's antenna repair (signal 11 in
# RepairAntennas::setDiodeLoc).

source flow/lp/clock.tcl
set diode_reach 50.0
set diode_block [ord::get_db_block]
set diode_dbu [$diode_block getDbUnitsPerMicron]
set stray_nets [dict create]
set stray_insts {}
foreach net [$diode_block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set diodes {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lappend diodes [list $inst $x $y]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend others [list $x $y]
    }
  }
  if {![llength $diodes] || ![llength $others]} continue
  foreach diode $diodes {
    lassign $diode inst x y
    set nearest inf
    foreach other $others {
      lassign $other ox oy
      set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($diode_dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target [list $ox $oy]
      }
    }
    if {$nearest <= $diode_reach} continue
    puts [format "close diodes: %s on %s, %.0f um from its nearest other pin, moved beside it" [$inst getName] [$net getName] $nearest]
    lassign $target tx ty
    $inst setLocation $tx $ty
    lappend stray_insts $inst
    dict set stray_nets [$net getName] 1
  }
}
# Legalized with every other cell held, but for the cells that the edits
# ahead of this one in a round's setup step added or resized: the round
# legalizes those after its repair, and held here they stood on the cells
# that they overlap, so that the check after legalization failed (DPL-0033,
# in the derivative's third round)
if {[llength $stray_insts]} {
  set diode_movable $stray_insts
  if {[info exists before_cells]} {
    foreach inst [$diode_block getInsts] {
      set name [$inst getName]
      if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend diode_movable $inst
      }
    }
  }
  legalize_only $diode_block $diode_movable
}
puts "close diodes: [llength $stray_insts] stray diode(s) moved on [dict size $stray_nets] net(s)"
