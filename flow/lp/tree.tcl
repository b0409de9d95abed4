# Clock tree from clk: root at the pin, trunk to taps placed by register
# density, regional trees below the taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set tree_log [open $build/reports/clock_tree_plan.txt w]

proc center_um {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc weighted_center {points} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_w 0.0
  foreach point $points {
    lassign $point kind object x y weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    set sum_w [expr {$sum_w + $weight}]
  }
  return [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}] $sum_w]
}

# Weighted k-means on Manhattan distance, started from cuts of equal weight
# along x. Returns a list of point groups.
proc density_groups {points count} {
  set sorted [lsort -real -index 2 $points]
  set total [tcl::mathop::+ {*}[lmap point $points {lindex $point 4}]]
  set groups [lrepeat $count {}]
  set running 0.0
  foreach point $sorted {
    set index [expr {min($count - 1, int($running / $total * $count))}]
    lset groups $index [concat [lindex $groups $index] [list $point]]
    set running [expr {$running + [lindex $point 4]}]
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set centers [lmap group $groups {lrange [weighted_center $group] 0 1}]
    set next [lrepeat $count {}]
    foreach point $points {
      lassign $point kind object x y weight
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset next $best [concat [lindex $next $best] [list $point]]
    }
    set filled {}
    foreach group $next {
      if {[llength $group]} { lappend filled $group }
    }
    set next $filled
    if {$next eq $groups} break
    set groups $next
    set count [llength $groups]
  }
  return $groups
}

# Nearest point outside every macro and its keep-out
proc clear_of_macros {x y} {
  set margin 10.0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::dbu) - $margin}]
    set x1 [expr {[$box xMax] / double($::dbu) + $margin}]
    set y0 [expr {[$box yMin] / double($::dbu) - $margin}]
    set y1 [expr {[$box yMax] / double($::dbu) + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Point at a fraction of the way along an L route, vertical leg first
proc along_route {from to fraction} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set step [expr {$fraction * $length}]
  if {$step <= $vertical} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $step : -$step)}]]
  }
  set step [expr {$step - $vertical}]
  return [list [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y1]
}

# Buffer on a net ahead of some loads, which may hang on other nets, made
# by network edits, since insert_buffer stops with EST-0104 (inconsistent
# parasitics state) once the builder has run. The net takes a name of its
# own, since Verilator refuses an instance and a net of one name. Returns the
# buffer's name.
set tree_buffer_count 0
proc tree_buffer {net loads master location name} {
  lassign $location x y
  set name ${name}_[incr ::tree_buffer_count]
  make_instance $name [lindex [get_lib_cells */$master] 0]
  odb::dbNet_create $::block ${name}_clk
  foreach load $loads {
    disconnect_pin [get_nets -of_objects $load] $load
    connect_pin [get_nets ${name}_clk] $load
  }
  connect_pin [get_nets [$net getName]] [get_pins $name/A]
  connect_pin [get_nets ${name}_clk] [get_pins $name/X]
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $name
}

proc input_of {name} {
  return [get_pins $name/A]
}

proc output_net {name} {
  return [[[$::block findInst $name] findITerm X] getNet]
}

# Sinks of clk
# SRAM clock pins stay off the tree while it is built and join the nearest
# free-running leaf afterwards, since the builder would give them a macro
# tree of their own, clocked apart from the registers.
set sram_clock_pins {}
set points {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_clock_pins $iterm
    continue
  }
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL"} {
    set gated [$gclk getNet]
    set sinks [lmap sink [$gated getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    lappend gates [list $inst $gated $sinks]
    continue
  }
  lappend points [list register $iterm {*}[center_um [$iterm getBBox]] 1]
}
foreach iterm $sram_clock_pins {
  disconnect_pin [get_nets [$clock_net getName]] [pin_of $iterm]
}

# Clock gates beside their registers
# A gate farther than tree_gate_reach from the centre of its registers goes
# there, so that its own tree starts where its loads are.
set moved_gates 0
foreach gate $gates {
  lassign $gate inst gated sinks
  lassign [center_um [$inst getBBox]] x y
  if {![llength $sinks]} {
    lappend points [list gate [$inst findITerm CLK] $x $y 1]
    continue
  }
  set sink_points [lmap sink $sinks {list register $sink {*}[center_um [$sink getBBox]] 1}]
  lassign [weighted_center $sink_points] cx cy
  if {abs($x - $cx) + abs($y - $cy) > $tree_gate_reach} {
    lassign [clear_of_macros $cx $cy] cx cy
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    incr moved_gates
    lassign [list $cx $cy] x y
  }
  lappend points [list gate [$inst findITerm CLK] $x $y [llength $sinks]]
}
puts $tree_log "clk sinks: [llength $points] ([llength $gates] clock gates), [llength $sram_clock_pins] SRAM clock pins held off"
puts $tree_log "clock gates moved beside their registers: $moved_gates"

# Regions
# Registers below the lowest SRAM row form the south band, the rest the read
# channel and the strips around the SRAMs.
set macro_bottom Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set south {}
set north {}
foreach point $points {
  if {[lindex $point 3] < $macro_bottom} { lappend south $point } else { lappend north $point }
}
set south_weight [lindex [weighted_center $south] 2]
set north_weight [expr {[llength $north] ? [lindex [weighted_center $north] 2] : 0}]
set tap_count [expr {max(1, round($south_weight / double($tree_tap_registers)))}]
set south_groups [density_groups $south $tap_count]
set north_groups {}
if {$north_weight >= $tree_north_registers} {
  set north_groups [density_groups $north [expr {max(1, round($north_weight / double($tree_north_registers)))}]]
} else {
  foreach point $north {
    lassign $point kind object x y weight
    set best 0
    set best_distance Inf
    for {set k 0} {$k < [llength $south_groups]} {incr k} {
      lassign [weighted_center [lindex $south_groups $k]] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lset south_groups $best [concat [lindex $south_groups $best] [list $point]]
  }
}
puts $tree_log [format "registers: %.0f in the south band, %.0f above it (bottom of the SRAMs at %.1f um)" $south_weight $north_weight $macro_bottom]

# Free-running taps
# Each region's free-running registers hang from a tap at their centre, and
# the builder makes their tree below it.
set taps {}
set regions {}
set regional_nets {}
set index 0
foreach group [concat $south_groups $north_groups] {
  set above [expr {$index >= [llength $south_groups]}]
  lassign [weighted_center $group] x y weight
  set free_points [lmap point $group {expr {[lindex $point 0] eq "register" ? [list $point] : [continue]}}]
  set free_points [lmap point $free_points {lindex $point 0}]
  set gate_points [lmap point $group {expr {[lindex $point 0] eq "gate" ? [list $point] : [continue]}}]
  set gate_points [lmap point $gate_points {lindex $point 0}]
  if {[llength $free_points]} {
    lassign [clear_of_macros {*}[lrange [weighted_center $free_points] 0 1]] fx fy
    set name [tree_buffer $clock_net [lmap point $free_points {pin_of [lindex $point 1]}] sky130_fd_sc_hd__clkbuf_16 [list $fx $fy] clock_tap_${index}_free]
    lappend regional_nets [[output_net $name] getName]
    lappend taps [list $name $fx $fy $above ${index}_free]
  }
  lappend regions [list $index $above $gate_points]
  puts $tree_log [format "region %d at (%.1f, %.1f) um: %.0f registers, %d free-running, %d clock gates" \
    $index $x $y $weight [llength $free_points] [llength $gate_points]]
  incr index
}

# Regional trees
# The builder follows clk through the divider's gate only while axil_clk is
# not defined there; the constraints bring it back afterwards. Gated nets are
# listed, or they get no tree. The gates themselves stay on clk until their
# taps are placed, since those depend on the depth of the trees below them.
foreach gate $gates {
  lassign $gate inst gated sinks
  if {[llength $sinks]} { lappend regional_nets [$gated getName] }
}
delete_generated_clock [get_clocks axil_clk]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join $regional_nets " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_8 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8 \
  -sink_clustering_size $tree_leaf_size -sink_clustering_max_diameter $tree_leaf_diameter \
  -apply_ndr none -dont_use_dummy_load

# SRAM clock pins on the nearest free-running leaf
# A pin farther than tree_sram_reach from that leaf's buffer gets a clkbuf_8
# of its own beside it.
set leaves {}
foreach leaf [clock_leaves $block] {
  if {[leaf_root [lindex $leaf 0]] eq $clock_net} { lappend leaves $leaf }
}
if {![llength $leaves]} { error "no free-running leaf nets under clk" }
foreach iterm $sram_clock_pins {
  lassign [box_center [$iterm getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect_pin [get_nets [$best getName]] [pin_of $iterm]
  set reach [expr {$best_distance / double($dbu)}]
  set note ""
  if {$reach > $tree_sram_reach} {
    set name [tree_buffer $best [list [pin_of $iterm]] sky130_fd_sc_hd__clkbuf_8 [clear_of_macros {*}[center_um [$iterm getBBox]]] clock_sram]
    set note ", behind $name"
  }
  puts $tree_log "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f $reach] um$note"
}

# Leaf sizes
# Every leaf starts on clkbuf_4, and those whose sinks see more than
# tree_leaf_slew take clkbuf_8.
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
set leaf_buffers [lmap leaf [clock_leaves $block] {driver_of [lindex $leaf 0]}]
foreach inst $leaf_buffers {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_4"} { replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_4 }
}
# Worst slew at the loads of a buffer
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
  }
  return $worst
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set larger 0
foreach inst $leaf_buffers {
  if {[load_slew $inst] <= $tree_leaf_slew} continue
  replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_8
  incr larger
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Slow nets split
# A clkbuf_8 of the regional trees whose loads still see more than the bar
# (tree_leaf_slew at register clock pins, tree_branch_slew at the inputs of
# other clock cells) keeps the half of its loads nearer to it, and a second
# clkbuf_8 on the same input takes the other half at their centre. Three
# rounds at most. A root buffer right below a clock gate is not split, since
# a second one would load the gate, and takes a clkbuf_16 instead.
proc regional_buffers {block} {
  set found {}
  dict for {name flag} [clock_tree_nets $block] {
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "" || [string match clock_root* [$driver getName]] || [string match clock_spine* [$driver getName]] \
      || [string match clock_branch* [$driver getName]] || [string match clock_tap* [$driver getName]]} continue
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} { lappend found $driver }
  }
  return $found
}
set splits 0
set gate_roots 0
for {set round 1} {$round <= 3} {incr round} {
  set slow {}
  foreach inst [regional_buffers $block] {
    set leaf [expr {[lsearch -exact $leaf_buffers $inst] >= 0}]
    if {[load_slew $inst] > ($leaf ? $tree_leaf_slew : $tree_branch_slew)} { lappend slow [list $inst $leaf] }
  }
  if {![llength $slow]} break
  foreach item $slow {
    lassign $item inst leaf
    set master [[$inst getMaster] getName]
    set feed [driver_of [[$inst findITerm A] getNet]]
    if {$feed ne "" && [string match *sdlclkp* [[$feed getMaster] getName]]} {
      if {$master ne "sky130_fd_sc_hd__clkbuf_16"} {
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_16
        incr gate_roots
      }
      continue
    }
    if {$master ne "sky130_fd_sc_hd__clkbuf_8"} {
      replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_8
      continue
    }
    set sinks {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list sink $iterm {*}[center_um [$iterm getBBox]] 1]
    }
    if {[llength $sinks] < 2} continue
    lassign [center_um [$inst getBBox]] x0 y0
    set halves [density_groups $sinks 2]
    if {[llength $halves] < 2} continue
    set distances [lmap half $halves {
      lassign [weighted_center $half] cx cy
      expr {abs($cx - $x0) + abs($cy - $y0)}
    }]
    set far [lindex $halves [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]]
    set name [tree_buffer [[$inst findITerm A] getNet] [lmap point $far {pin_of [lindex $point 1]}] \
      sky130_fd_sc_hd__clkbuf_8 [lrange [weighted_center $far] 0 1] clock_split]
    if {$leaf} { lappend leaf_buffers [$block findInst $name] }
    incr splits
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Splits load the nets above them, so the roots below gates are checked once
# more after the last round.
foreach inst [regional_buffers $block] {
  set feed [driver_of [[$inst findITerm A] getNet]]
  if {$feed eq "" || ![string match *sdlclkp* [[$feed getMaster] getName]]} continue
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" || [load_slew $inst] <= $tree_branch_slew} continue
  replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_16
  incr gate_roots
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set slow_leaves [lmap inst $leaf_buffers {expr {[load_slew $inst] > $tree_leaf_slew ? [$inst getName] : [continue]}}]
set sizes [dict create]
foreach inst $leaf_buffers { dict incr sizes [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] }
puts $tree_log "leaves: [llength $leaf_buffers] ([lsort -stride 2 $sizes]), $splits net(s) split, $gate_roots root(s) below gates on clkbuf_16, [llength $slow_leaves] leaves still over $tree_leaf_slew ns at ss: $slow_leaves"

# Register clock pins below a net, through clock buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
      lappend found {*}[registers_below [[$inst findITerm X] getNet]]
    } elseif {[string match *sdlclkp* $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [pin_of $iterm]
    }
  }
  return $found
}

# Mean delay from a pin to the registers below a net
proc delay_below {pin net} {
  set start [late_latency $pin]
  return [expr {[mean [lmap register [registers_below $net] {late_latency $register}]] - $start}]
}

# Gate taps
# A gate tap drives the clock pins of at most tree_tap_gates gates of one
# region whose own trees take about the same time, a stage delay apart, so
# that its chain can be made shorter or longer as a whole. Delays count from
# the outputs of gates and taps, since their inputs still hang on the
# unbuffered clk net.
foreach region $regions {
  lassign $region index above gate_points
  if {![llength $gate_points]} continue
  set classes [dict create]
  foreach point $gate_points {
    set gate [[lindex $point 1] getInst]
    set below [delay_below [get_pins [$gate getName]/GCLK] [[$gate findITerm GCLK] getNet]]
    dict lappend classes [expr {int(round($below / $tree_stage_delay))}] [lreplace $point 4 4 1]
  }
  set count 0
  dict for {class class_points} $classes {
    foreach gate_group [density_groups $class_points [expr {int(ceil([llength $class_points] / double($tree_tap_gates)))}]] {
      lassign [clear_of_macros {*}[lrange [weighted_center $gate_group] 0 1]] gx gy
      set name [tree_buffer $clock_net [lmap point $gate_group {pin_of [lindex $point 1]}] sky130_fd_sc_hd__clkbuf_16 [list $gx $gy] clock_tap_${index}_gates_$count]
      lappend taps [list $name $gx $gy $above ${index}_gates_$count]
      incr count
    }
  }
  puts $tree_log "region $index: [llength $gate_points] clock gates on $count tap(s), by delay below the gate in stages: [lsort -integer -stride 2 -index 0 [dict map {class class_points} $classes {llength $class_points}]]"
}

# Delay below each tap
estimate_parasitics -placement
sta::worst_slack_cmd max
set below_tap [dict create]
foreach tap $taps {
  set name [lindex $tap 0]
  dict set below_tap $name [delay_below [get_pins $name/X] [output_net $name]]
}

# Trunk
# Each side of the SRAMs has a junction halfway between its outermost taps,
# joined to the root by a spine, and a chain from the junction to each
# region, which ends in a ladder of stages at the region's centre. A stage
# is taken as tree_stage_delay plus tree_load_delay for each mm of wire that
# it drives and tree_wire_delay for the wire itself. Each tap hangs from the
# rung that brings the registers below it nearest the latest ones, so a tap
# over a shallow tree or near the junction hangs lower on the ladder, and a
# tap over a deep tree or far away higher. No stage drives more than about
# tree_trunk_span.
set box [[$block findBTerm clk] getBBox]
lassign [center_um $box] pin_x pin_y
set root [list [expr {$pin_x + 12.0}] $pin_y]

proc route_length {from to} {
  return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# Delay of a wire split into equal stages: each stage's own delay, its load
# in proportion to its wire, and the wire's own RC
proc stage_delay {length stages} {
  set mm [expr {$length / 1000.0}]
  return [expr {$stages * $::tree_stage_delay + $::tree_load_delay * $mm + $::tree_wire_delay * $mm * $mm / $stages}]
}

set sides {}
foreach side {south north} {
  set side_taps [lmap tap $taps {expr {[lindex $tap 3] == ($side eq "north") ? [list $tap] : [continue]}}]
  set side_taps [lmap tap $side_taps {lindex $tap 0}]
  if {![llength $side_taps]} continue
  set xs [lmap tap $side_taps {lindex $tap 1}]
  set junction [clear_of_macros [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [mean [lmap tap $side_taps {lindex $tap 2}]]]
  set spine_length [route_length $root $junction]
  set spine_stages [expr {max(1, int(ceil($spine_length / $tree_trunk_span)))}]
  lappend sides [list $side $side_taps $junction $spine_stages $spine_length]
}

# Region centres: each region's chain ends at its first tap, the free
# running one where there is one
set centre_of [dict create]
foreach tap $taps {
  set region [lindex [split [lindex $tap 4] _] 0]
  if {![dict exists $centre_of $region]} { dict set centre_of $region [lrange $tap 1 2] }
}

# Spine delays: the root drives the first segment of every spine, and the
# last spine buffer the input of every region's chain, each taken as
# tree_input_length of wire
set root_load 0.0
foreach side $sides {
  lassign $side name side_taps junction spine_stages spine_length
  set root_load [expr {$root_load + $spine_length / $spine_stages}]
}
set sides [lmap side $sides {
  lassign $side name side_taps junction spine_stages spine_length
  set chains [llength [lsort -unique [lmap tap $side_taps {lindex [split [lindex $tap 4] _] 0}]]]
  set extra [expr {$root_load - $spine_length / $spine_stages + $chains * $tree_input_length}]
  list $name $side_taps $junction $spine_stages [expr {[stage_delay $spine_length $spine_stages] + $tree_load_delay * $extra / 1000.0}]
}]

# Balance target: the arrival that all but tree_balance_share of the
# registers can meet with the fewest chain stages
proc fewest_stages {length} {
  return [expr {max(1, int(ceil($length / $::tree_trunk_span)))}]
}
proc chain_delay {length stages} {
  return [stage_delay $length $stages]
}
set arrivals {}
foreach side $sides {
  lassign $side name side_taps junction spine_stages spine_delay
  foreach tap $side_taps {
    set length [route_length $junction [dict get $centre_of [lindex [split [lindex $tap 4] _] 0]]]
    set earliest [expr {$spine_delay + [chain_delay $length [fewest_stages $length]] + [dict get $below_tap [lindex $tap 0]]}]
    lappend arrivals [list $earliest [llength [registers_below [output_net [lindex $tap 0]]]]]
  }
}
set total [tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]]
set counted 0
foreach arrival [lsort -real -index 0 $arrivals] {
  lassign $arrival latest registers
  incr counted $registers
  if {$counted >= (1.0 - $tree_balance_share) * $total} break
}

set trunk_buffers {}
set trunk_front {}
foreach side $sides {
  lassign $side side side_taps junction spine_stages spine_delay
  set front {}
  set by_region [dict create]
  foreach tap $side_taps {
    dict lappend by_region [lindex [split [lindex $tap 4] _] 0] $tap
  }
  dict for {region region_taps} $by_region {
    set center [dict get $centre_of $region]
    set length [route_length $junction $center]
    set stages [fewest_stages $length]
    set arrival [expr {$spine_delay + [chain_delay $length $stages]}]
    set rungs [dict create]
    set ladder 0
    foreach tap $region_taps {
      set name [lindex $tap 0]
      set rung [expr {max(0, int(round(($latest - $arrival - [dict get $below_tap $name]) / $tree_stage_delay)))}]
      dict lappend rungs $rung [input_of $name]
      set ladder [expr {max($ladder, $rung)}]
    }
    set loads {}
    for {set rung $ladder} {$rung >= 1} {incr rung -1} {
      if {[dict exists $rungs $rung]} { lappend loads {*}[dict get $rungs $rung] }
      set buffer [tree_buffer $clock_net $loads sky130_fd_sc_hd__clkbuf_16 \
        [list [expr {[lindex $center 0] + 6.0 * $rung}] [lindex $center 1]] clock_ladder_${region}_$rung]
      set loads [list [input_of $buffer]]
      lappend trunk_buffers $buffer
    }
    if {[dict exists $rungs 0]} { lappend loads {*}[dict get $rungs 0] }
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      set location [along_route $junction $center [expr {$stage / double($stages)}]]
      set buffer [tree_buffer $clock_net $loads sky130_fd_sc_hd__clkbuf_16 $location clock_branch_${region}_$stage]
      set loads [list [input_of $buffer]]
      lappend trunk_buffers $buffer
    }
    lappend front {*}$loads
    puts $tree_log [format "  region %s: %.0f um from the junction in %d stage(s), %.2f ns by the model, ladder of %d, taps by rung: %s" \
      $region $length $stages $arrival $ladder [lsort -integer -stride 2 -index 0 [dict map {rung pins} $rungs {llength $pins}]]]
  }
  for {set stage $spine_stages} {$stage >= 1} {incr stage -1} {
    set location [along_route $root $junction [expr {$stage / double($spine_stages)}]]
    set buffer [tree_buffer $clock_net $front sky130_fd_sc_hd__clkbuf_16 $location clock_spine_${side}_$stage]
    set front [list [input_of $buffer]]
    lappend trunk_buffers $buffer
  }
  lappend trunk_front {*}$front
  puts $tree_log [format "trunk %s: junction at (%.1f, %.1f) um, spine of %d stage(s), %d regions" \
    $side {*}$junction $spine_stages [dict size $by_region]]
}
lappend trunk_buffers [tree_buffer $clock_net $trunk_front sky130_fd_sc_hd__clkbuf_16 $root clock_root]
set trunk_nets [concat [list [$clock_net getName]] [lmap name $trunk_buffers {[output_net $name] getName}]]
puts $tree_log [format "trunk: root at (%.1f, %.1f) um, %d trunk buffers, registers by the model %.2f ns after the root, all but %.0f%% of them" \
  {*}$root [llength $trunk_buffers] $latest [expr {100.0 * $tree_balance_share}]]
close $tree_log
