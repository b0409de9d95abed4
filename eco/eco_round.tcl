# Timing ECO round on a routed database, one step a session
# (ECO_STEP: extract, setup, hold, route; ECO_INPUT and ECO_OUTPUT name the
# databases, ECO_CORNER the corner, ECO_SPEF the parasitics)
source flow/config.tcl
set step $::env(ECO_STEP)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "ss_100C_1v60"}]
set reports [file dirname $output]/reports
file mkdir $reports

# Extraction
# Max RC at ss, nominal at tt and min at ff, with the kit's via resistances
# in ohms. extract_parasitics rewrites the router's patches in the database
# that it reads, and the router then stopped on non-orthogonal wires, so it
# runs in a session of its own that writes no database. Nets whose wires an
# earlier step of the round removed are left out of the SPEF, and the
# repair sessions time them by their global routes.
if {$step eq "extract"} {
  set_thread_count $threads
  read_db $input
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $output
  exit
}

source flow/load.tcl
read_db $input
source flow/rc.tcl
set block [ord::get_db_block]

# Pins of each clock net (signal type CLOCK), as a dictionary of sorted
# lists; ports as PIN/name
proc clock_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [$iterm getName] }
    foreach bterm [$net getBTerms] { lappend names PIN/[$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Clock nets whose pins differ from those in before, or that are new
proc clock_nets_changed {block before} {
  set now [clock_net_pins $block]
  set changed {}
  dict for {name pins} $before {
    if {![dict exists $now $name] || [dict get $now $name] ne $pins} { lappend changed $name }
  }
  foreach name [dict keys $now] {
    if {![dict exists $before $name]} { lappend changed $name }
  }
  return $changed
}

# Removes each antenna cell that is on a clock net and was not on it in
# before, and puts a filler of its width in its place; returns how many.
# Without that filler, the filler placement later in the same session left
# the diode's two sites empty in round 1 of run eco_two_rounds, and DRC
# found an nwell spacing error there.
proc drop_clock_diodes {block before} {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    foreach iterm [$net getITerms] {
      if {[lsearch -exact -sorted $old [$iterm getName]] >= 0} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_ANTENNACELL"} continue
      set filler ""
      foreach size {1 2 4 8} {
        set candidate [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$size]
        if {[$candidate getWidth] == [$master getWidth]} { set filler $candidate }
      }
      if {$filler eq ""} { error "eco route: no filler as wide as [$master getName]" }
      set diode [$inst getName]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set fill [odb::dbInst_create $block $filler FILLER_CLOCK_DIODE_[incr ::clock_diode_fillers]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      puts "eco route: diode $diode taken off clock net $name, [$filler getName] in its place"
      incr dropped
    }
  }
  return $dropped
}

# Detailed route, antennas and fill
# ECO_CLEAR_PINS names pins that the router found without access point
# (DRT-1231) in an earlier attempt, on nets that the edits did not touch.
# Their nets lose their wires too. ECO_CLEAR_ALL removes every signal wire
# and routes again along the guides.
if {$step eq "route"} {
  set cleared 0
  if {[info exists ::env(ECO_CLEAR_ALL)] && $::env(ECO_CLEAR_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  } elseif {[info exists ::env(ECO_CLEAR_PINS)]} {
    foreach name $::env(ECO_CLEAR_PINS) {
      if {[string match PIN/* $name]} {
        set term [$block findBTerm [string range $name 4 end]]
      } else {
        set term [$block findITerm $name]
      }
      if {$term eq "NULL"} { error "eco: no pin $name" }
      set net [$term getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco route: wires of $cleared more nets removed"

  # Clock nets keep their pins
  # The antenna repair reads every net, clock nets too, and with its 10%
  # margin it put a diode on a leaf net that no edit of the round had
  # touched. A round adds no pin to a clock net and removes none, so each
  # diode that the repair puts on a clock net is taken off again before the
  # router runs, and any other change to a clock net's pins stops the step.
  # A clock net that then still breaks the antenna rule stops it too.
  set clock_before [clock_net_pins $block]
  set clock_diodes 0
  set ::clock_diode_fillers 0

  set route_args [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  set start [clock seconds]
  detailed_route {*}$route_args

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    incr clock_diodes [drop_clock_diodes $block $clock_before]
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $reports/route_antennas.rpt
  puts "eco route: $clock_diodes diodes taken off clock nets"
  set clock_changed [clock_nets_changed $block $clock_before]
  if {[llength $clock_changed] > 0} {
    error "eco route: pins of [llength $clock_changed] clock nets changed: [lrange $clock_changed 0 9]"
  }
  set clock_violations {}
  foreach name [dict keys $clock_before] {
    if {[check_antennas -net $name] > 0} { lappend clock_violations $name }
  }
  if {[llength $clock_violations] > 0} {
    error "eco route: [llength $clock_violations] clock nets break the antenna rule, and a round adds no diode to a clock net: [lrange $clock_violations 0 9]"
  }
  puts "eco route: [expr {[clock seconds] - $start}] s of routing, $rounds antenna rounds"

  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  check_placement -verbose
  global_connect

  write_db $output
  write_def [file rootname $output].def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} \
    [file dirname $output]/weald_iov.v
  exit
}

# Fill goes first, since removing cells later invalidates the parasitics
# that the repair starts from (EST-0104).
remove_fillers

# Cell lists
# No flop, latch or clock gate may be a target, so none is added or
# resized. Hold repair may use the delay cells.
set sequential {sky130_fd_sc_hd__*df* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__*dlclkp*}
if {$step eq "hold"} {
  set_dont_use $hold_dont_use
} else {
  set_dont_use [concat $dont_use $repeater_dont_use]
}
set_dont_use $sequential

# Clock tree held
# Clock nets and the buffers and gates that drive them stay as built.
# ECO_FREE_GATES=1 leaves the clock gates' cells free, so that repair can
# buffer the nets into their enable pins; no gate is resized either way,
# since the cell lists bar them. The derivative's closing rounds set it.
set free_gates [expr {[info exists ::env(ECO_FREE_GATES)] && $::env(ECO_FREE_GATES)}]
proc clock_tree_held {block free_gates} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    lappend held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$free_gates && [string match *dlclkp* [[$inst getMaster] getName]]} continue
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} { lappend held $inst }
    }
  }
  return $held
}
set held [clock_tree_held $block $free_gates]

# Setup-critical endpoints held at hold repair
# A hold session sees its own corner alone, and at ff it padded scan_in
# paths that the slow corner needs for setup. The nets of the paths that
# the setup session left within the guard of failing setup at ss are kept
# out of hold repair, so such a path stays a visible hold miss.
set critical_file [file dirname $output]/1_setup_critical.txt
proc critical_held {block step critical_file held} {
  if {$step ne "hold"} { return {} }
  set found {}
  set file [open $critical_file]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    if {![$net isDoNotTouch] && [lsearch -exact $held $net] < 0 && [lsearch -exact $found $net] < 0} {
      lappend found $net
    }
  }
  close $file
  return $found
}
set critical_nets [critical_held $block $step $critical_file $held]
set critical [llength $critical_nets]
lappend held {*}$critical_nets
foreach object $held { $object setDoNotTouch 1 }
puts "eco $step: [llength $held] clock nets and cells held, $critical of them setup-critical nets"

# Parasitics and constraints
# Placement estimates first, so that the repair times the nets it changes by
# their Steiner trees, then the extracted SPEF over every routed net. Global
# routes served on an earlier base, but on one with a closing round the
# guides of rerouted nets no longer reach every pin, and the repair stopped
# (RSZ-0074, a route to 7 of 8 pins). The SDC takes its port reference from
# the mean clock arrival, which needs the parasitics, and its loads need the
# SPEF read once more.
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
set clk_period 12.0
set ::clock_tree_built 1
read_sdc $func_sdc
read_sdc constraints/weald_iov_eco_func.sdc
read_spef $::env(ECO_SPEF)

proc figures {file when} {
  puts $file "$when setup_wns_ns [format %.4f [sta::worst_slack -max]]"
  puts $file "$when setup_tns_ns [format %.4f [sta::total_negative_slack -max]]"
  puts $file "$when hold_wns_ns [format %.4f [sta::worst_slack -min]]"
  puts $file "$when hold_tns_ns [format %.4f [sta::total_negative_slack -min]]"
  puts $file "$when slew_pins [sta::max_slew_violation_count]"
  puts $file "$when capacitance_pins [sta::max_capacitance_violation_count]"
}
set report [open $reports/[file rootname [file tail $output]].txt w]
puts $report "corner $corner"
puts $report "period_ns $clk_period"
figures $report before

# Cells and nets as routed
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  dict set before_pins [$net getName] [lsort $pins]
}

global_route -start_incremental

# Edits ahead of the repair (ECO_EDITS, scripts separated by commas; the derivative's
# closing rounds set it). In the setup step they are the released closing
# round's edits, made here on the round's extracted wires: far-load clock
# nets, early port registers, hold cells on port paths and long legs of the
# tree (flow/close_edits.tcl), then repeaters halfway along long routed wires
# (flow/close_wires.tcl). In the hold steps only the guard of the port paths
# that the setup step resized is sourced. The clock tree is let go while the
# edits run, since they edit its nets, and held again after them with the
# nets that they made.
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  foreach object $held { $object setDoNotTouch 0 }
  set tag [file tail [file dirname $output]]_$step
  set spef $::env(ECO_SPEF)
  if {$step eq "setup"} {
    foreach script [split $::env(ECO_EDITS) ,] {
      set ::env(CLOSE_PARTS) "clock skew paths tree"
      set tag [file tail [file dirname $output]]_[file rootname [file tail $script]]
      source $script
    }
  } else {
    set ::env(CLOSE_PARTS) guard
    source flow/close_edits.tcl
  }
  global_connect
  estimate_parasitics -placement
  read_spef $::env(ECO_SPEF)
  set held [clock_tree_held $block $free_gates]
  lappend held {*}[critical_held $block $step $critical_file $held]
  foreach object $held { $object setDoNotTouch 1 }
  puts "eco $step: edits of $::env(ECO_EDITS) made, [llength $held] clock nets and cells held again"
  figures $report edited
}

# Repair
# Setup at ss by sizing alone first, then with buffers. Hold in each
# corner's own session, since axil_clk takes the slow latency to its gate
# when several corners share one. scan_en is let go for slew, load and
# hold, so the scan enable tree and the shift paths through SCD are
# repaired as well. The hold margin covers the step from global routes to
# the new cells' routed wires.
set buffer_percent 1
# ECO_SLEW_MARGIN (percent, 20 unless set) is the derivative's: its first
# round repaired to 17 slew pins on its own parasitics, and the rerouted
# wires and new diodes brought 315 back in sign-off.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
unset_case_analysis [get_ports scan_en]
if {$step eq "setup"} {
  repair_design -slew_margin $slew_margin -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_buffer_percent $buffer_percent
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_buffer_percent $buffer_percent
  set guard 0.3
  set file [open $critical_file w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        set net [[$block findBTerm [get_full_name $pin]] getNet]
      } else {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
      puts $file [$net getName]
    }
  }
  close $file
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent $buffer_percent
set_case_analysis 0 [get_ports scan_en]
global_connect

# Legalize
# Cells that the repair left alone are LOCKED, so only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of changed nets
# The repair already drops the wires of the nets that it rewires. This also
# catches the nets of cells that only resized or moved.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
    dict set touched $name 1
  }
}
set changed_nets 0
set cleared 0
set new_nets 0
foreach net [$block getNets] {
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
    if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1 }
  }
  set name [$net getName]
  if {![dict exists $before_pins $name]} {
    incr new_nets
    set changed 1
  } elseif {[dict get $before_pins $name] ne [lsort $pins]} {
    set changed 1
  }
  if {!$changed} continue
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}

global_route -end_incremental

# Every net without wires must have its guides now
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
puts "eco $step: [dict size $touched] cells touched, $changed_nets nets changed ($new_nets new), wires of $cleared more nets removed, $unguided nets without guides"
if {$unguided > 0} { error "eco: $unguided unrouted nets have no global route" }

foreach object $held { $object setDoNotTouch 0 }
# The guard's nets are held for this step's repair only
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" && [file exists $build/reports/close_guard.txt]} {
  set file [open $build/reports/close_guard.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
  close $file
}

figures $report after
puts $report "cells_touched [dict size $touched]"
puts $report "nets_changed $changed_nets"
close $report

write_db $output
