# Clock insertion delay and skew by group, at the corner in CORNER
source flow/config.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
source flow/load.tcl
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/10_cts.odb"}]
read_db $database
source flow/rc.tcl
set ::clock_tree_built 1
source flow/flow_sdc.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

source flow/clock_lib.tcl

# Groups
set block [ord::get_db_block]
set groups [dict create sram {} descriptor {} axil {} port {} free {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} { dict lappend groups sram [get_pins [$inst getName]/$name] }
  }
}

# Registers on port paths
set port_registers [port_registers $block]

# A clock pin fed through a clock gate, past any tree buffers
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} { return 1 }
    if {![regexp {__(clkbuf|buf|clkinv|inv)_} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set inst [[sta::sta_to_db_inst $instance] getName]
  set cell [get_property $instance ref_name]
  if {[string match sky130_sram* $cell]} continue
  # Every axil_clk register is on a port path, so axil_clk's registers form
  # one group and the port group holds clk's port registers, as sign-off
  # judges port skew by clock.
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"axil_clk" in $clocks} {
    dict lappend groups axil $pin
  } elseif {[dict exists $port_registers $inst]} {
    dict lappend groups port $pin
  } elseif {[behind_gate [[sta::sta_to_db_inst $instance] findITerm CLK]]} {
    dict lappend groups descriptor $pin
  } else {
    dict lappend groups free $pin
  }
}

# Figures
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build/reports/clock_$corner.txt"}]
set file [open $report w]
puts $file "corner $corner, late latency of the rising edge at each clock pin"
puts $file [format "%-11s %6s %9s %9s %9s %9s" group pins min_ns mean_ns max_ns skew_ns]
set everything {}
dict for {group pins} $groups {
  set times {}
  foreach pin $pins {
    set pair [latency $pin]
    if {![llength $pair]} { error "no propagated clock at [get_full_name $pin]" }
    lappend times [lindex $pair 1]
  }
  if {![llength $times]} { error "clock group $group is empty" }
  lappend everything {*}$times
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "%-11s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $pins] $low $mean $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$everything]
set high [tcl::mathfunc::max {*}$everything]
puts $file [format "%-11s %6s %9.3f %9s %9.3f %9.3f" all "" $low "" $high [expr {$high - $low}]]
close $file
puts [exec cat $report]
