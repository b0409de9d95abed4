# Last session of the closing round, at ss on the routed database (sourced by
# flow/route_eco.tcl through ECO_EDITS): long wires that a strong driver
# cannot drive within the slew limit get a repeater halfway along.
#
# After stage 20, sign-off still found 20 pins over 0.75 ns at ss (worst
# 0.87 ns), all on nets driven by buf_8, buf_12 or clkbuf_8 across long
# wires, several with up to 11 antenna diodes. repair_design counts them
# but leaves them: it judges its fixes by placement estimates, which draw
# the wire straight and without its detours, and on those the nets pass.
# Here the extracted slew decides, and the far loads of each such net go
# behind a buf_8 placed halfway between the driver and their centre. Where
# that point falls on an SRAM, as it does for nearly all of them, the
# buffer lands at one of the macro's edges, and whichever segment crosses
# the macro must be driven hard: a first try left wire19049/A at 0.90 ns
# behind a buf_8 so. There the buffer is a buf_16 and the net's driver goes
# one size up as well. A clock net whose leaf
# buffers see more than the limit loses the size of its tree builder's
# dummy loads (clkload*), which only balance the tree: 4 leaf inputs of
# clknet_5_13_0_clk_regs were 2 to 9 ps over 0.75 ns behind an inv_16 load.

# The resized port paths stay held from repair
set ::env(CLOSE_PARTS) guard
source flow/close_edits.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_log [open $build/reports/close_wires.txt w]
set wire_limit 0.7
set strong {buf_6 buf_8 buf_12 buf_16 clkbuf_8 clkbuf_16}

# Nets with a load over the limit, read before any edit
set slow [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *fill* $master] || [string match *tap* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isDoNotTouch]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $wire_limit} continue
    if {![dict exists $slow [$net getName]] || [dict get $slow [$net getName]] < $slew} {
      dict set slow [$net getName] $slew
    }
  }
}

# Macro outlines with their halo, in database units
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc on_macro {x y} {
  foreach box $::macros {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}
set larger {buf_6 buf_12 buf_8 buf_16 buf_12 buf_16 clkbuf_8 clkbuf_16}

set split 0
set resized 0
dict for {name slew} $slow {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    puts $wire_log [format "%s: %.3f ns, driven by a port, left" $name $slew]
    continue
  }
  set driver_inst [$driver getInst]
  set cell [regsub {^sky130_fd_sc_hd__} [[$driver_inst getMaster] getName] ""]
  if {[$net getSigType] eq "CLOCK"} {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkload* [$inst getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkinv_1"} {
        lappend loads "[$inst getName] ([regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""])"
        replace_cell [get_cells [$inst getName]] [get_lib_cells */sky130_fd_sc_hd__clkinv_1]
        incr resized
      }
    }
    puts $wire_log [format "%s: %.3f ns, clock net, dummy loads to clkinv_1: %s" $name $slew [expr {[llength $loads] ? [join $loads ", "] : "none"}]]
    continue
  }
  if {$cell ni $strong} {
    puts $wire_log [format "%s: %.3f ns, driver %s (%s) left to repair_design" $name $slew [$driver_inst getName] $cell]
    continue
  }
  lassign [$driver_inst getLocation] dx dy
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $distance $x $y]
    set reach [expr {max($reach, $distance)}]
  }
  set far {}
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load iterm distance x y
    if {$distance < $reach / 2.0} continue
    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / double([llength $far])}]
  set cy [expr {$sy / double([llength $far])}]
  set mx [expr {($dx + $cx) / 2.0}]
  set my [expr {($dy + $cy) / 2.0}]
  set repeater buf_8
  set note ""
  if {[on_macro $mx $my]} {
    set repeater buf_16
    if {[dict exists $larger $cell]} {
      set to [dict get $larger $cell]
      replace_cell [get_cells [$driver_inst getName]] [get_lib_cells */sky130_fd_sc_hd__$to]
      incr resized
      set note ", halfway point on an SRAM, driver to $to"
    } else {
      set note ", halfway point on an SRAM"
    }
  }
  set buffer wire_split_[incr split]
  set on_net [expr {[llength $far] > 1 ? [list -net [get_nets $name]] : {}}]
  insert_buffer -buffer_cell [get_lib_cells */sky130_fd_sc_hd__$repeater] {*}$on_net -load_pins $far \
    -location [list [expr {$mx / $dbu}] [expr {$my / $dbu}]] -buffer_name $buffer -net_name ${buffer}_net
  puts $wire_log [format "%s: %.3f ns, driver %s (%s), %d of %d loads over %.0f um behind %s (%s) halfway%s" \
    $name $slew [$driver_inst getName] $cell [llength $far] [llength $loads] [expr {$reach / 2.0 / $dbu}] $buffer $repeater $note]
}
puts $wire_log "[dict size $slow] nets over $wire_limit ns at ss, $split split, $resized cells resized"
close $wire_log
puts "close wires: [dict size $slow] nets over $wire_limit ns at ss, $split split, $resized cells resized"
