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
# router has taken the wire round the macro through a channel between SRAM
# columns or beside the outer ones. A buffer put at the straight halfway
# point lands at one of the macro's edges, and one segment keeps the whole
# detour: a buf_8 so left wire19049/A at 0.90 ns, and a buf_16 with its
# driver one size up still 0.770 ns (run close_round, about 1.2 mm round
# the macro, much of it on met1 and met2). There the buffer goes halfway
# along the routed wire from the driver to the farthest far load, in the
# channel that the wire takes, and it is a buf_16 with the net's driver
# one size up. Where that point is on an SRAM too (a wire over the macro on
# the upper layers), the buffer stays at the straight halfway point. A
# clock net whose leaf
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

# The routed wire of a net as a graph: nodes are the wire's points ("x y" in
# database units; a via joins two layers at one point), edges its segments
# with their lengths. A path that ends inside another path's segment splits
# that segment there.
proc wire_graph {net} {
  set edges {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set prev ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set prev ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set p [lrange [$decoder getPoint] 0 1]
      if {$prev ne "" && $p ne $prev} { lappend edges [list $prev $p] }
      set prev $p
    }
  }
  set nodes [lsort -unique [concat {*}$edges]]
  set split {}
  foreach edge $edges {
    lassign $edge a b
    lassign $a ax ay
    lassign $b bx by
    set inner {}
    foreach node $nodes {
      lassign $node x y
      if {($ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by)) ||
          ($ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx))} {
        lappend inner [list [expr {abs($x - $ax) + abs($y - $ay)}] $node]
      }
    }
    set chain [list $a]
    foreach item [lsort -integer -index 0 $inner] { lappend chain [lindex $item 1] }
    lappend chain $b
    for {set i 1} {$i < [llength $chain]} {incr i} {
      lappend split [list [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]
    }
  }
  # Paths that meet on a pin's shape rather than at a point: points less
  # than 2 um apart are joined
  set nodes [lsort -unique [concat {*}$split]]
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    lassign [lindex $nodes $i] ax ay
    for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
      lassign [lindex $nodes $j] bx by
      if {abs($bx - $ax) + abs($by - $ay) < 2 * $::dbu} {
        lappend split [list [lindex $nodes $i] [lindex $nodes $j]]
      }
    }
  }
  set graph [dict create]
  foreach edge $split {
    lassign $edge a b
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    dict lappend graph $a [list $b $length]
    dict lappend graph $b [list $a $length]
  }
  return $graph
}

# The graph's node nearest to a pin
proc nearest_node {graph iterm} {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance inf
  foreach node [dict keys $graph] {
    lassign $node x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Distances along the wire from a node, and the node each was reached from
proc wire_distances {graph source} {
  set distance [dict create $source 0]
  set from [dict create]
  set open [list $source]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} { set best $node }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      set d [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $d
        dict set from $next $best
      }
    }
  }
  return [list $distance $from]
}

# The point halfway along the routed wire from the driver to the farthest of
# the given loads, or "" when the wire does not join them
proc wire_halfway {net driver far_iterms} {
  set graph [wire_graph $net]
  if {![dict size $graph]} { return "" }
  set source [nearest_node $graph $driver]
  lassign [wire_distances $graph $source] distance from
  set target ""
  foreach iterm $far_iterms {
    set node [nearest_node $graph $iterm]
    if {![dict exists $distance $node]} { return "" }
    if {$target eq "" || [dict get $distance $node] > [dict get $distance $target]} { set target $node }
  }
  set half [expr {[dict get $distance $target] / 2.0}]
  set node $target
  while {[dict exists $from $node] && [dict get $distance [dict get $from $node]] > $half} {
    set node [dict get $from $node]
  }
  if {![dict exists $from $node]} { return $node }
  set back [dict get $from $node]
  lassign $back bx by
  lassign $node nx ny
  set t [expr {($half - [dict get $distance $back]) / double([dict get $distance $node] - [dict get $distance $back])}]
  return [list [expr {round($bx + $t * ($nx - $bx))}] [expr {round($by + $t * ($ny - $by))}]]
}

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
  set far_iterms {}
  set sx 0
  set sy 0
  foreach load $loads {
    lassign $load iterm distance x y
    if {$distance < $reach / 2.0} continue
    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend far_iterms $iterm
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
    # The wire goes round the macro: the repeater goes halfway along the
    # routed wire, in the channel it takes, where that point is off the
    # macros; otherwise at the straight halfway point (the placer moves it
    # to the macro's edge)
    set along [wire_halfway $net $driver $far_iterms]
    set where ", halfway point on an SRAM"
    if {$along ne "" && ![on_macro {*}$along]} {
      lassign $along mx my
      set where ", halfway point on an SRAM, repeater halfway along the routed wire at ([expr {$mx / $dbu}], [expr {$my / $dbu}])"
    } elseif {$along ne ""} {
      set where ", halfway point on an SRAM, routed halfway point on an SRAM as well"
    } else {
      set where ", halfway point on an SRAM, routed wire not joined"
    }
    set repeater buf_16
    if {[dict exists $larger $cell]} {
      set to [dict get $larger $cell]
      replace_cell [get_cells [$driver_inst getName]] [get_lib_cells */sky130_fd_sc_hd__$to]
      incr resized
      set note "$where, driver to $to"
    } else {
      set note $where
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
