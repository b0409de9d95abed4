# Anchors of the derivative: the released ones, and the compare slices in the
# read channel

source flow/anchors.tcl

# Compare slices
# In lockstep the two captures of a bit hold the same value, so the cells
# that take both (the beat compare) have outputs that seldom switch, while
# the captures switch with the data in every cycle. Left free, those cells
# and the readout multiplexer's first stage went to the south band with the
# compare's control, and each capture drove its data through repeaters down
# a column gap to them. Each cell that a capture drives, its transport
# register aside, stands in rows in the middle of the channel at the x of its
# captures.
proc capture_loads {flop} {
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[flop? $inst]} continue
    lappend loads $inst
  }
  return $loads
}

set capture_x [dict create]
set channel_bottom ""
set channel_top ""
foreach inst [$block getInsts] {
  if {![regexp {^u_compare\.capture_([ab])\\?\[(\d+)\\?\]} [$inst getName] -> side bit]} continue
  set box [$inst getBBox]
  dict lappend capture_x $bit [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend capture_insts $bit $inst
  if {$side eq "a" && ($channel_bottom eq "" || [$box yMax] > $channel_bottom)} { set channel_bottom [$box yMax] }
  if {$side eq "b" && ($channel_top eq "" || [$box yMin] < $channel_top)} { set channel_top [$box yMin] }
}
if {[dict size $capture_x] != 128} { error "expected 128 capture pairs, found [dict size $capture_x]" }

set slice_cells {}
set taken [dict create]
dict for {bit xs} $capture_x {
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  foreach flop [dict get $capture_insts $bit] {
    foreach inst [capture_loads $flop] {
      if {[dict exists $taken [$inst getId]] || [$inst getPlacementStatus] eq "FIRM"} continue
      dict set taken [$inst getId] 1
      lappend slice_cells [list $inst $x]
    }
  }
}
set middle [expr {[$core yMin] + int(double(($channel_bottom + $channel_top) / 2 - [$core yMin]) / $row_height) * $row_height}]
set compare_rows [pack_rows $slice_cells $middle 1]
puts "anchors: [llength $slice_cells] compare slice cells in $compare_rows rows in the read channel"
if {[llength $slice_cells] < 128} { error "expected at least 128 compare slice cells, found [llength $slice_cells]" }
lappend anchored {*}[lmap entry $slice_cells {lindex $entry 0}]

# West output registers on clk
# With the west ports left out of global placement, axil_phase's register
# (launched by clk into a 10 ns output budget) is held at its pin. The
# AXI4-Lite registers run on axil_clk's 24 ns and are left to the placer.
if {[info exists ::env(LP_WEST_PORTS_FREE)]} {
  set clock_net [[$block findBTerm clk] getNet]
  set west_registers 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getBBox] xMin] > [$core xMin]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![flop? $inst] || [[$inst findITerm CLK] getNet] ne $clock_net} continue
      set box [$bterm getBBox]
      set y [expr {[$core yMin] + round(double(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height) * $row_height}]
      $inst setLocation [$core xMin] $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr west_registers
    }
  }
  puts "anchors: $west_registers west output registers on clk at their pins"
  if {$west_registers < 1} { error "expected the clk-launched west output registers, found none" }
}
