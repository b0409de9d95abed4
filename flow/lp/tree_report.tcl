# Clock tree report of one database at one corner (TREE_DB, CORNER,
# TREE_RC placement | global_routing | spef with TREE_SPEF, TREE_OUT):
# cells by level and master, leaf fanout, insertion delay and skew by group,
# and the hold cells
source flow/config.tcl
source flow/lp/config.tcl
source flow/lp/clock.tcl
source flow/lp/registers.tcl
set corner $::env(CORNER)
source flow/load.tcl
read_db $::env(TREE_DB)
source flow/rc.tcl
set clk_period $base_period
set ::clock_tree_built 1
source flow/lp/flow_sdc.tcl
switch $::env(TREE_RC) {
  spef { read_spef $::env(TREE_SPEF) }
  default { estimate_parasitics -$::env(TREE_RC) }
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set out [open $::env(TREE_OUT) w]
puts $out "database $::env(TREE_DB)"
puts $out "corner $corner, parasitics $::env(TREE_RC), clk at $clk_period ns"

# Cells by level from the clock pin
set level 0
set nets [list [[$block findBTerm clk] getNet]]
set counts [dict create]
set leaf_fanouts {}
set seen [dict create]
set clock_cells 0
while {[llength $nets]} {
  incr level
  set next {}
  foreach net $nets {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr sinks
        continue
      }
      set name [$master getName]
      if {[string match *diode* $name]} continue
      if {[string match sky130_fd_sc_hd__sdf* $name]} {
        incr sinks
        continue
      }
      if {![regexp {__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv|sdlclkp|dlclkp|clkdlybuf\w*|dlygate\w*)_\d+$} $name]} {
        error "clock net [$net getName] reaches [$inst getName] ($name)"
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict incr counts "$level [regsub {^sky130_fd_sc_hd__} $name {}]"
      incr clock_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
    if {$sinks > 0} { lappend leaf_fanouts $sinks }
  }
  set nets $next
}
puts $out "\nclock cells by level and master ($clock_cells cells)"
foreach key [lsort -dictionary [dict keys $counts]] {
  puts $out [format "  level %-3s %-16s %5d" {*}$key [dict get $counts $key]]
}

# Leaf fanout
set bins {1 5 10 15 20 25 30 40}
puts $out "\nnets that drive flops or SRAM clock pins: [llength $leaf_fanouts], mean [format %.1f [mean $leaf_fanouts]] sinks, largest [tcl::mathfunc::max {*}$leaf_fanouts]"
for {set k 0} {$k < [llength $bins]} {incr k} {
  set low [lindex $bins $k]
  set high [expr {$k + 1 < [llength $bins] ? [lindex $bins [expr {$k + 1}]] - 1 : 1000000}]
  set count [llength [lmap fanout $leaf_fanouts {expr {$fanout >= $low && $fanout <= $high ? 1 : [continue]}}]]
  puts $out [format "  %3d to %-7s %5d" $low [expr {$high == 1000000 ? "more" : $high}] $count]
}

# Insertion delay and skew by group
# Groups: free-running flops, flops behind each kind of clock gate (the gate's
# name with its indices taken out), and the SRAM clock pins.
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach name {clk0 clk1} {
      dict lappend groups "SRAM $name" [get_pins [$inst getName]/$name]
    }
    continue
  }
  if {![string match sky130_fd_sc_hd__sdf* [$master getName]]} continue
  set gate [clock_gate_of [$inst findITerm CLK]]
  set group [expr {$gate eq "" ? "free-running" : "gated [regsub -all {\\?\[\d+\\?\]} $gate {[*]}]"}]
  dict lappend groups $group [get_pins [$inst getName]/CLK]
}
puts $out "\ninsertion delay (ns) by group: pins, min, mean, max, skew"
dict for {group pins} $groups {
  set latencies [lmap pin $pins {late_latency $pin}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $out [format "  %-60s %5d %6.3f %6.3f %6.3f %6.3f" $group [llength $pins] $low [mean $latencies] $high [expr {$high - $low}]]
}

# Port registers against the mean of all registers
# Port registers are found through any depth of logic and hold delay cells
# (flow/lp/registers.tcl); the line counts the flops among them.
set all {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  lappend all [late_latency [get_pins [$inst getName]/CLK]]
}
set ports {}
dict for {name inst} [port_registers] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  lappend ports [late_latency [get_pins $name/CLK]]
}
if {![llength $ports]} { error "no port registers found" }
set center [mean $all]
puts $out [format "\nport registers: %d, latency %.3f to %.3f ns against the mean of all %d registers %.3f ns, largest deviation %.3f ns" \
  [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] [llength $all] $center \
  [tcl::mathfunc::max [expr {$center - [tcl::mathfunc::min {*}$ports]}] [expr {[tcl::mathfunc::max {*}$ports] - $center}]]]

# Hold cells
set hold [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *dlygate* $name] || [string match hold* [$inst getName]]} {
    dict incr hold [regsub {^sky130_fd_sc_hd__} $name {}]
  }
}
puts $out "\nhold cells (delay cells, and buffers named hold*): [tcl::mathop::+ 0 {*}[dict values $hold]]"
dict for {name count} $hold {
  puts $out [format "  %-16s %5d" $name $count]
}
close $out
