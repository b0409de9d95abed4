# ECO database against the base: frozen structure and the 3% change budget
# (ECO_CHECK_BASE, ECO_CHECK_DB, and ECO_CHECK_PREVIOUS for one round's own count)
set touch_limit_pct 3.0
set faults 0

proc fail {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc read_view {path} {
  if {![file isfile $path]} {
    puts "FAIL no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  # Cells by name, fill left out since every round places it afresh
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master getType] [$master isBlock]]
  }

  # Pins on every clock net, and the cells that drive them
  set clock_nets [dict create]
  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      }
    }
    foreach bterm [$net getBTerms] { lappend pins PIN/[$bterm getName] }
    dict set clock_nets [$net getName] [lsort $pins]
  }

  # Port shapes
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$bterm getName] [lsort $shapes]
  }

  set die [$block getDieArea]
  return [dict create dbu [$block getDbUnitsPerMicron] cells $cells clock_nets $clock_nets clock_cells $clock_cells ports $ports \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
}

proc flop {master} {
  return [expr {[string match sky130_fd_sc_hd__*df* $master] || [string match sky130_fd_sc_hd__dl\[rx\]* $master]}]
}

# Cells resized, added, moved or removed, each counted once
proc changes {from to} {
  set resized 0
  set added 0
  set moved 0
  set removed 0
  set odd {}
  set listed {}
  set dbu [dict get $to dbu]
  set from_cells [dict get $from cells]
  set to_cells [dict get $to cells]
  dict for {name cell} $to_cells {
    if {![dict exists $from_cells $name]} {
      incr added
      set master [lindex $cell 0]
      lappend listed [format "added %s %s at (%.2f, %.2f)" $name [regsub {^sky130_fd_sc_hd__} $master ""] \
        [expr {[lindex $cell 1 0] / double($dbu)}] [expr {[lindex $cell 1 1] / double($dbu)}]]
      if {![regexp {^sky130_fd_sc_hd__(buf_|clkbuf_|dlygate|diode_)} $master]} { lappend odd "$name ($master)" }
    } else {
      set old [dict get $from_cells $name]
      if {[lindex $old 0] ne [lindex $cell 0]} {
        incr resized
        set line [format "resized %s %s to %s" $name [regsub {^sky130_fd_sc_hd__} [lindex $old 0] ""] [regsub {^sky130_fd_sc_hd__} [lindex $cell 0] ""]]
        # A resized cell that legalization also shifted is still counted
        # once, as resized, and its move is listed with it
        if {[lrange $old 1 2] ne [lrange $cell 1 2]} {
          append line [format " and moved from (%.2f, %.2f) to (%.2f, %.2f)" \
            [expr {[lindex $old 1 0] / double($dbu)}] [expr {[lindex $old 1 1] / double($dbu)}] [expr {[lindex $cell 1 0] / double($dbu)}] [expr {[lindex $cell 1 1] / double($dbu)}]]
        }
        lappend listed $line
      } elseif {[lrange $old 1 2] ne [lrange $cell 1 2]} {
        incr moved
        lappend listed [format "moved %s from (%.2f, %.2f) to (%.2f, %.2f)" $name \
          [expr {[lindex $old 1 0] / double($dbu)}] [expr {[lindex $old 1 1] / double($dbu)}] [expr {[lindex $cell 1 0] / double($dbu)}] [expr {[lindex $cell 1 1] / double($dbu)}]]
      }
    }
  }
  dict for {name cell} $from_cells {
    if {![dict exists $to_cells $name]} {
      incr removed
      lappend listed "removed $name [regsub {^sky130_fd_sc_hd__} [lindex $cell 0] {}]"
    }
  }
  return [list [expr {$resized + $added + $moved + $removed}] $resized $added $moved $removed $odd [lsort $listed]]
}

set base [read_view $::env(ECO_CHECK_BASE)]
set round [read_view $::env(ECO_CHECK_DB)]
set base_cells [dict get $base cells]
set round_cells [dict get $round cells]

# Budget
# Taps are physical cells like fill and stay out of the count.
set counted 0
dict for {name cell} $base_cells {
  if {[lindex $cell 3] ne "CORE_WELLTAP"} { incr counted }
}
set limit [expr {int(floor($counted * $touch_limit_pct / 100.0))}]
lassign [changes $base $round] touched resized added moved removed odd
puts [format "instances base %d, limit %d (%.1f%%)" $counted $limit $touch_limit_pct]
puts [format "instances touched in all rounds %d (%.2f%%): resized %d, added %d, moved %d, removed %d" \
  $touched [expr {100.0 * $touched / $counted}] $resized $added $moved $removed]
if {$touched > $limit} { fail "$touched instances touched, more than $limit" }
if {[llength $odd] > 0} { fail "[llength $odd] added cells are neither buffers, delay cells nor diodes: [lrange $odd 0 9]" }
if {[info exists ::env(ECO_CHECK_PREVIOUS)] && $::env(ECO_CHECK_PREVIOUS) ne ""} {
  lassign [changes [read_view $::env(ECO_CHECK_PREVIOUS)] $round] touched resized added moved removed odd listed
  puts "instances touched in this round $touched: resized $resized, added $added, moved $moved, removed $removed"
  foreach line $listed { puts "  $line" }
}

# Flops and SRAMs
set base_flops {}
set round_flops {}
dict for {name cell} $base_cells { if {[flop [lindex $cell 0]]} { lappend base_flops $name } }
dict for {name cell} $round_cells { if {[flop [lindex $cell 0]]} { lappend round_flops $name } }
set flops_added [llength [lmap name $round_flops { if {[dict exists $base_cells $name] && [flop [lindex [dict get $base_cells $name] 0]]} continue; set name }]]
set flops_removed [llength [lmap name $base_flops { if {[dict exists $round_cells $name] && [flop [lindex [dict get $round_cells $name] 0]]} continue; set name }]]
puts "flops base [llength $base_flops], round [llength $round_flops]: $flops_added added, $flops_removed removed"
if {$flops_added > 0} { fail "$flops_added flops or latches added" }
if {$flops_removed > 0} { fail "$flops_removed flops or latches removed" }

set srams 0
set srams_moved 0
set srams_removed 0
dict for {name cell} $base_cells {
  if {![lindex $cell 4]} continue
  incr srams
  if {![dict exists $round_cells $name]} {
    incr srams_removed
  } elseif {[lrange [dict get $round_cells $name] 0 2] ne [lrange $cell 0 2]} {
    incr srams_moved
  }
}
set srams_added 0
dict for {name cell} $round_cells {
  if {[lindex $cell 4] && ![dict exists $base_cells $name]} { incr srams_added }
}
puts "srams $srams: $srams_added added, $srams_removed removed, $srams_moved moved"
if {$srams_added + $srams_removed + $srams_moved > 0} { fail "SRAMs added, removed or moved" }

# Clock tree
set base_nets [dict get $base clock_nets]
set round_nets [dict get $round clock_nets]
set nets_changed 0
dict for {name pins} $base_nets {
  if {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins} {
    incr nets_changed
    if {$nets_changed <= 5} { puts "clock net $name changed" }
  }
}
set nets_added [llength [lmap name [dict keys $round_nets] { if {[dict exists $base_nets $name]} continue; set name }]]
set base_drivers [dict get $base clock_cells]
set round_drivers [dict get $round clock_cells]
set cells_changed 0
dict for {name cell} $base_drivers {
  if {![dict exists $round_drivers $name] || [dict get $round_drivers $name] ne $cell} { incr cells_changed }
}
dict for {name cell} $round_drivers {
  if {![dict exists $base_drivers $name]} { incr cells_changed }
}
puts "clock nets [dict size $base_nets]: $nets_changed changed, $nets_added added; clock tree cells [dict size $base_drivers]: $cells_changed changed"
if {$nets_changed + $nets_added > 0} { fail "pins on the clock nets changed" }
if {$cells_changed > 0} { fail "clock buffers or gates changed" }

# Die and pins
if {[dict get $base die] ne [dict get $round die]} { fail "die changed from [dict get $base die] to [dict get $round die]" }
puts "die [dict get $round die]"
set base_ports [dict get $base ports]
set round_ports [dict get $round ports]
set ports_changed 0
dict for {name shapes} $base_ports {
  if {![dict exists $round_ports $name] || [dict get $round_ports $name] ne $shapes} { incr ports_changed }
}
puts "pins [dict size $base_ports]: $ports_changed moved or removed, [dict size $round_ports] in the round"
if {$ports_changed > 0 || [dict size $round_ports] != [dict size $base_ports]} { fail "pins moved, added or removed" }

if {$faults > 0} {
  puts "eco check: FAIL, $faults faults"
  exit 1
}
puts "eco check: PASS"
