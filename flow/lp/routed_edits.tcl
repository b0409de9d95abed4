# The derivative's closing edits on a routed database, at ss on its
# extracted parasitics: the first session of a closing round (ECO_PREPARE of
# the ECO round's make file), which reads ECO_INPUT and ECO_SPEF and writes
# ECO_OUTPUT with the edited nets on global routes. The round's route step
# then routes them before the round's own extraction, setup, hold and route.
#
# Sign-off of the first closing round (run lp_fourth_attempt) found three
# kinds of miss that the round's repair cannot see, since it judges its
# fixes by placement estimates, which draw each wire straight:
# - Long data wires over 0.74 ns at ss. A wire that crosses an SRAM row
#   cannot go over the macro on met1 to met4 and takes a column gap or the
#   die's edge on met1 to met3, with up to 53 antenna diodes on it; the
#   worst, 1.175 ns, was 2.15 mm of routed wire under a buf_16 for 1.14 mm
#   between its pins. Here the routed wire decides: repeaters go along it,
#   one for each 1,000 um of routed length to the farthest load (at least
#   one), at equal distances along the wire, each moved along the wire to
#   the nearest point off the SRAM rows and their column gaps, and the loads
#   beyond each point go behind it. The net's diodes are removed, since
#   the route step's antenna repair adds those that shorter wires need.
# - Clock nets: those that flow/lp/clock_leaves.tcl lists over the
#   clock-pin bar at tt (0_clock_leaves.txt in the round's folder), and any
#   clock net over 0.74 ns at ss (the root net of one synthesis gate's
#   tree ran 2.2 mm along the south edge). A driver below clkbuf_16 goes
#   one size up; a clkbuf_16 gets a second clkbuf_16 beside it on the same
#   input, which takes the half of the sinks on one side of the median along
#   the net's longer extent. No level is added, so the tree's balance stays
#   as built.
# - SRAM pin drivers more than 25 um from their pin (the floorplan check
#   allows 30): legalization after the tree and the repairs moved three
#   beyond 30 um. Each goes back beside its pin, outside the macro's halo.
# - A slow net whose routed wire is shorter than 400 um is its driver's to
#   drive, and the driver goes one size up instead.
source flow/config.tcl
source flow/load.tcl
source flow/lp/routed_lib.tcl
foreach name {ECO_INPUT ECO_SPEF ECO_OUTPUT} {
  if {![info exists ::env($name)]} { error "routed edits: $name is not set" }
}
# The clock list of the round is in its folder (flow/lp.mk)
set leaves [file dirname $::env(ECO_OUTPUT)]/0_clock_leaves.txt
foreach file [list $::env(ECO_INPUT) $::env(ECO_SPEF) $leaves] {
  if {![file exists $file]} { error "routed edits: no $file" }
}
if {[info exists ::env(ECO_PREPARE_EDITS)] && $::env(ECO_PREPARE_EDITS) ne ""} {
  error "routed edits: the session sources no other edits, but ECO_PREPARE_EDITS is $::env(ECO_PREPARE_EDITS)"
}
set output $::env(ECO_OUTPUT)
set reports [file dirname $output]/reports
file mkdir $reports

read_db $::env(ECO_INPUT)
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Fill goes before the parasitics are read, as in the ECO round
remove_fillers
routed_timing $::env(ECO_SPEF)

# The bar is 10 ps under the limit of 0.75 ns. In the second round's first
# attempt it was 0.70 ns: 28 nets were edited, and four nets came back from
# routing slower than they went in (up to 3.30 ns), since the column gaps
# are full and the incremental global route took two of them round another
# gap or the die's west edge. Only the nets that miss are edited now.
set wire_bar 0.74
set wire_segment 1000.0
set wire_repeater sky130_fd_sc_hd__buf_12
# Below this routed length a slow net's driver goes one size up instead
set wire_short 400.0
set driver_reach 25.0
set log [open $reports/0_prepare_edits.txt w]
fconfigure $log -buffering line
puts $log "corner ss_100C_1v60, period 12.0 ns, input [file tail [file dirname $::env(ECO_INPUT)]]/[file tail $::env(ECO_INPUT)]"

# Judged before any edit
# Nets with any input pin over the bar at ss, with their worst slew
set slow [dict create]
set slow_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [pin_slew $iterm]
    if {$slew eq "" || $slew <= $wire_bar} continue
    incr slow_pins
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 0} { dict set slow [$net getName] $worst }
}
puts $log "before: $slow_pins input pins over $wire_bar ns on [dict size $slow] nets"

# Clock nets to edit: {net action master reason}
set clock_edits [dict create]
set file [open $leaves]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  # Fields split at white space, since names hold escaped brackets
  lassign [regexp -all -inline {\S+} $line] name driver master slew sinks action to
  if {[$block findNet $name] eq "NULL"} { error "routed edits: clock net $name of $leaves is not in the database" }
  dict set clock_edits $name [list $action $to [format "%.1f ps at tt" [expr {$slew * 1000}]]]
}
close $file
dict for {name slew} $slow {
  set net [$block findNet $name]
  if {[$net getSigType] ne "CLOCK" || [dict exists $clock_edits $name]} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  set up [next_drive $master]
  dict set clock_edits $name [list [expr {$up ne "" ? "resize" : "clone"}] [expr {$up ne "" ? $up : $master}] [format "%.3f ns at ss" $slew]]
}

# SRAM pin drivers beyond reach: {inst macro_iterm distance}, the distance
# from the cell's centre to the pin's, in um, as the floorplan check counts it
proc driver_distance {inst load} {
  set pin [$load getBBox]
  set box [$inst getBBox]
  return [um [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]]
}
set far_drivers {}
foreach inst [$block getInsts] {
  if {![string match *u_drv_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      set distance [driver_distance $inst $load]
      if {$distance > $driver_reach} { lappend far_drivers [list $inst $load $distance] }
    }
  }
}

# SRAM rows, each from its first macro's west edge to its last one's east
# edge with the column gaps between, and with the halo and room for a
# repeater around, in database units. A repeater stays out of the gaps as
# well: in the second round's first attempt, repeaters placed halfway
# along wires inside the 80 um gaps between columns, where every wire
# between the south band and the read channel passes, were routed out
# of the gap on up to 3.9 mm of met1 and met2 for 0.46 mm between pins
# (3.30 ns).
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box yMin]
  if {[dict exists $rows $key]} {
    lassign [dict get $rows $key] x1 y1 x2 y2
    dict set rows $key [list [expr {min($x1, [$box xMin])}] $y1 [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keep [expr {round(($macro_halo + 8.0) * $dbu)}]
set macro_boxes [lmap {key box} $rows {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $keep}] [expr {$y1 - $keep}] [expr {$x2 + $keep}] [expr {$y2 + $keep}]
}]
proc on_macro? {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
  }
  return 0
}

# The routed wire as a graph
# Nodes are the wire's points ("x,y" in database units), joined by its
# segments, with a via as a point shared by two layers. A point that lies
# inside another segment splits it, and points less than 1 um apart are
# joined, since paths may meet on a pin's shape. Adjacency: node -> list of
# {node length}.
proc routed_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set at ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set at ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$at ne "" && $at ne [list $x $y]} { lappend segments [concat $at $x $y] }
      set at [list $x $y]
    }
  }
  set points [lsort -unique [concat {*}[lmap s $segments {list [lrange $s 0 1] [lrange $s 2 3]}]]]
  set adjacency [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    # Points on the segment, ordered from its first end
    set on {}
    foreach point $points {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)) ||
          ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] "$x,$y"]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d1 n1
      lassign [lindex $on $i] d2 n2
      dict lappend adjacency $n1 [list $n2 [expr {$d2 - $d1}]]
      dict lappend adjacency $n2 [list $n1 [expr {$d2 - $d1}]]
    }
  }
  set nodes [dict keys $adjacency]
  set near [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach a $nodes {
    lassign [split $a ,] ax ay
    foreach b $nodes {
      if {$b eq $a} continue
      lassign [split $b ,] bx by
      set d [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$d < $near} { dict lappend adjacency $a [list $b $d] }
    }
  }
  return $adjacency
}

# The node nearest to a pin's shapes among the given nodes
proc pin_node {nodes iterm} {
  set box [$iterm getBBox]
  set best ""
  set best_d 0
  foreach node $nodes {
    lassign [split $node ,] x y
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $dx + $dy < $best_d} {
      set best $node
      set best_d [expr {$dx + $dy}]
    }
  }
  return $best
}

# Shortest distances along the wire from a node, and each node's parent
proc wire_tree {adjacency source} {
  set distance [dict create $source 0]
  set parent [dict create]
  set done [dict create]
  set frontier [list $source]
  while {[llength $frontier]} {
    set best [lindex $frontier 0]
    foreach node $frontier {
      if {[dict get $distance $node] < [dict get $distance $best]} { set best $node }
    }
    set frontier [lsearch -all -inline -exact -not $frontier $best]
    dict set done $best 1
    foreach edge [dict get $adjacency $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set d [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next]} {
        lappend frontier $next
      } elseif {$d >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $d
      dict set parent $next $best
    }
  }
  return [list $distance $parent]
}

# Nodes from the source to a node
proc tree_path {parent node} {
  set path [list $node]
  while {[dict exists $parent $node]} {
    set node [dict get $parent $node]
    set path [linsert $path 0 $node]
  }
  return $path
}

# The point at a distance along a path of nodes, with the index of the node
# after it: {x y index}
proc path_point {path distance target} {
  for {set i 1} {$i < [llength $path]} {incr i} {
    set a [lindex $path [expr {$i - 1}]]
    set b [lindex $path $i]
    set da [dict get $distance $a]
    set db [dict get $distance $b]
    if {$db >= $target} {
      lassign [split $a ,] ax ay
      lassign [split $b ,] bx by
      set t [expr {$db > $da ? ($target - $da) / double($db - $da) : 0.0}]
      return [list [expr {round($ax + $t * ($bx - $ax))}] [expr {round($ay + $t * ($by - $ay))}] $i]
    }
  }
  lassign [split [lindex $path end] ,] x y
  return [list $x $y [expr {[llength $path] - 1}]]
}

# The point nearest to a distance along the path that is off the SRAM rows,
# searched in steps of 2 um both ways, or "" if the whole path is on them
proc off_macro_point {path distance target} {
  set length [dict get $distance [lindex $path end]]
  set step [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set k 0} {$k * $step <= $length} {incr k} {
    foreach d [list [expr {$target - $k * $step}] [expr {$target + $k * $step}]] {
      if {$d < 0 || $d > $length} continue
      set point [path_point $path $distance $d]
      if {![on_macro? {*}[lrange $point 0 1]]} { return [concat $point $d] }
    }
  }
  return ""
}

global_route -start_incremental
set changed_nets [dict create]
# The signal nets of a cell that is resized or moved lose their wires
proc note_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::changed_nets [$net getName] 1 }
  }
}
set moved [dict create]
set removed_diodes 0

# Diodes of the nets to edit
proc remove_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[diode_master? [[$iterm getInst] getMaster]]} { lappend diodes [$iterm getInst] }
  }
  foreach inst $diodes { odb::dbInst_destroy $inst }
  return [llength $diodes]
}

# Edited nets and their drivers may have been held by an earlier step
proc release {net} {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 0 }
}

# Long data wires
set diode_nets {}
set repeaters 0
set wire_resized 0
set wire_nets 0
set left 0
dict for {name slew} $slow {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    puts $log [format "wire %s (%.3f ns): driven by a port, left" $name $slew]
    incr left
    continue
  }
  set adjacency [routed_graph $net]
  if {![dict size $adjacency]} {
    puts $log [format "wire %s (%.3f ns): no routed wire, left" $name $slew]
    incr left
    continue
  }
  release $net
  set diodes [llength [lmap iterm [$net getITerms] {expr {[diode_master? [[$iterm getInst] getMaster]] ? 1 : [continue]}}]]
  lappend diode_nets $net
  set source [pin_node [dict keys $adjacency] $driver]
  lassign [wire_tree $adjacency $source] distance parent
  # A load joins the wire at the nearest node that the driver reaches, since
  # a wire may meet a pin on its shape without a shared point
  set reached [dict keys $distance]
  # Loads with their nodes and distances along the wire
  set loads {}
  set far ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [diode_master? [[$iterm getInst] getMaster]]} continue
    set node [pin_node $reached $iterm]
    lappend loads [list $iterm $node]
    if {$far eq "" || [dict get $distance $node] > [dict get $distance [lindex $far 1]]} { set far [list $iterm $node] }
  }
  set length [dict get $distance [lindex $far 1]]
  # A short wire is the driver's to drive: it goes one size up
  set master [[[$driver getInst] getMaster] getName]
  if {[um $length] < $wire_short && [next_drive $master] ne ""} {
    set up [next_drive $master]
    replace_cell [get_cells [[$driver getInst] getName]] [get_lib_cells */$up]
    dict set moved [[$driver getInst] getName] 1
    note_nets [$driver getInst]
    incr wire_resized
    puts $log [format "wire %s (%.3f ns): %.0f um of wire, driver %s %s to %s, %d diodes removed" $name $slew [um $length] \
      [[$driver getInst] getName] [regsub {^sky130_fd_sc_hd__} $master ""] [regsub {^sky130_fd_sc_hd__} $up ""] $diodes]
    continue
  }
  set count [expr {max(1, int(ceil($length / ($wire_segment * $dbu))) - 1)}]
  set path [tree_path $parent [lindex $far 1]]
  # Cut points, nearest first, each with the loads beyond it on the wire
  set cuts {}
  for {set k 1} {$k <= $count} {incr k} {
    set point [off_macro_point $path $distance [expr {$length * $k / double($count + 1)}]]
    if {$point eq ""} break
    lassign $point x y index along
    set after [lindex $path $index]
    set beyond {}
    foreach load $loads {
      lassign $load iterm node
      if {[dict get $distance $node] <= $along} continue
      if {[lsearch -exact [tree_path $parent $node] $after] >= 0} { lappend beyond $iterm }
    }
    if {[llength $beyond]} { lappend cuts [list $x $y $along $beyond] }
  }
  if {![llength $cuts]} {
    puts $log [format "wire %s (%.3f ns): no point off the macros along %.0f um of wire, left" $name $slew [um $length]]
    incr left
    continue
  }
  # Farthest cut first; each nearer repeater also takes the next one's input
  set next_input ""
  set names {}
  set spots {}
  foreach cut [lreverse $cuts] {
    lassign $cut x y along beyond
    set pins [lmap iterm $beyond {
      if {[$iterm getNet] ne $net} continue
      timer_pin $iterm
    }]
    if {$next_input ne ""} { lappend pins $next_input }
    # The tool appends a number to the names given
    set base lp_wire_[incr repeaters]
    set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets $name]] : {}}]
    set buffer [get_full_name [insert_buffer -buffer_cell [get_lib_cells */$wire_repeater] {*}$on_net -load_pins $pins \
      -location [list [um $x] [um $y]] -buffer_name $base -net_name ${base}_net]]
    set inserted [$block findInst $buffer]
    if {$inserted eq "NULL"} { error "routed edits: repeater $base was not inserted on $name" }
    set next_input [get_pins $buffer/A]
    dict set moved $buffer 1
    dict set changed_nets [[[$inserted findITerm X] getNet] getName] 1
    set names [linsert $names 0 $buffer]
    set spots [linsert $spots 0 [format "%.0f um (%.0f, %.0f)" [um $along] [um $x] [um $y]]]
  }
  dict set changed_nets $name 1
  incr wire_nets
  puts $log [format "wire %s (%.3f ns): %s (%s), %.0f um of wire to the farthest of %d loads, %d diodes removed; %s at %s" \
    $name $slew [[$driver getInst] getName] [regsub {^sky130_fd_sc_hd__} [[[$driver getInst] getMaster] getName] ""] [um $length] [llength $loads] $diodes \
    [join $names ", "] [join $spots ", "]]
}

# Clock edits
set resized 0
set cloned 0
dict for {name edit} $clock_edits {
  lassign $edit action to reason
  set net [$block findNet $name]
  set driver [net_driver $net]
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  release $net
  set diodes [llength [lmap iterm [$net getITerms] {expr {[diode_master? [[$iterm getInst] getMaster]] ? 1 : [continue]}}]]
  lappend diode_nets $net
  dict set changed_nets $name 1
  if {$action eq "resize"} {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$to]
    dict set moved [$inst getName] 1
    note_nets $inst
    incr resized
    puts $log "clock $name ($reason): [$inst getName] $from to $to, $diodes diodes removed"
    continue
  }
  # A second driver of the same master beside the first, on its input net
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
  }
  if {$input eq ""} { error "routed edits: [$inst getName] has no clock input" }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![diode_master? [[$iterm getInst] getMaster]] ? $iterm : [continue]}}]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  set moving [lmap item [lrange $ordered $half end] {lindex $item 0}]
  set clone_name lp_clock_clone_[incr cloned]
  set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
  lassign [$inst getLocation] x y
  $clone setLocation $x $y
  $clone setOrient [$inst getOrient]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block ${clone_name}_clk]
  $clone_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $clone_net setNonDefaultRule [$net getNonDefaultRule] }
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $clone_net
  }
  dict set moved $clone_name 1
  dict set changed_nets [[$input getNet] getName] 1
  dict set changed_nets ${clone_name}_clk 1
  puts $log "clock $name ($reason): $clone_name ($from) beside [$inst getName] takes [llength $moving] of [llength $loads] loads, [expr {$axis ? "north" : "east"}] of the median, $diodes diodes removed"
}

# SRAM pin drivers back beside their pins, just outside the halo on the
# pin's edge of the macro
set drivers_moved 0
foreach item $far_drivers {
  lassign $item inst load distance
  set pin [$load getBBox]
  set macro [[$load getInst] getBBox]
  set master [$inst getMaster]
  set halo [expr {round($macro_halo * $dbu) + $dbu}]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  if {[$pin yMin] - [$macro yMin] < $dbu} {
    set y [expr {[$macro yMin] - $halo - [$master getHeight]}]
  } elseif {[$macro yMax] - [$pin yMax] < $dbu} {
    set y [expr {[$macro yMax] + $halo}]
  } elseif {[$pin xMin] - [$macro xMin] < $dbu} {
    set x [expr {[$macro xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set moved [$inst getName] 1
  note_nets $inst
  incr drivers_moved
  puts $log [format "driver %s: %.1f um from %s, moved beside it" [$inst getName] $distance [$load getName]]
}
# The edited nets' diodes go last, since insert_buffer stops on an estimate
# (EST-0104) once cells have been removed from the database. The clones'
# sinks took no diode with them, so each diode is still on its first net.
foreach net $diode_nets { incr removed_diodes [remove_diodes $net] }
# The router names each new diode ANTENNA_<n+1>, after the n diodes that
# the block holds, and its antenna repair crashed in the route step where
# that name was taken. The diodes left are numbered 1 to n again.
set numbers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { dict set numbers $number $inst }
}
set count [dict size $numbers]
set free {}
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $numbers $number]} { lappend free $number }
}
set renumbered 0
foreach number [lsort -integer [dict keys $numbers]] {
  if {$number <= $count} continue
  set to [lindex $free $renumbered]
  if {![[dict get $numbers $number] rename ANTENNA_$to]} { error "routed edits: ANTENNA_$number could not become ANTENNA_$to" }
  incr renumbered
}
if {$renumbered != [llength $free]} { error "routed edits: $renumbered diodes renumbered for [llength $free] free numbers" }
puts $log "diodes: $removed_diodes removed, $renumbered renumbered into the numbers 1 to $count"
global_connect

# Legalize: only new, resized and moved cells move
set locked [lmap inst [$block getInsts] {
  expr {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]] ? $inst : [continue]}
}]
foreach inst $locked { $inst setPlacementStatus LOCKED }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Where the moved drivers ended
foreach item $far_drivers {
  lassign $item inst load
  puts $log [format "driver %s: %.1f um from its pin after legalization" [$inst getName] [driver_distance $inst $load]]
}

# Wires of the changed nets go; the incremental global route gives them
# guides
set cleared 0
dict for {name _} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "routed edits: changed net $name is gone" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
set unguided 0
dict for {name _} $changed_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    incr unguided
    puts $log "no global route: $name"
  }
}
if {$unguided} { error "routed edits: $unguided changed nets have no global route" }

set summary "clock nets: $resized drivers resized, $cloned cloned; wires: $repeaters repeaters on $wire_nets nets, $wire_resized drivers resized, $left nets left; $drivers_moved SRAM pin drivers moved; $removed_diodes diodes removed; [dict size $changed_nets] nets to route again, $cleared wires removed"
puts $log $summary
close $log
puts "routed edits: $summary"
write_db $output
