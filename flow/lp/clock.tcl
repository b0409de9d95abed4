# Clock tree helpers of the derivative's tree stage

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Net that a leaf hangs from, through clock buffers; empty behind a clock gate
proc leaf_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} { return "" }
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_} $master]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock buffers whose output reaches flops directly: {net x y}
proc clock_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops == 0} continue
    lappend leaves [list $net {*}[box_center [$inst getBBox]]]
  }
  return $leaves
}

# Clock gate that drives a clock pin through buffers and inverters
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} { return [$driver getName] }
    if {![regexp {__(clkbuf|buf|clkinv|inv)_} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Latest propagated clock arrival at a clock pin, in ns
proc late_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ \S+ \^ \(clock prop} [$path tag]]} { lappend found [sta::time_sta_ui [$path arrival]] }
  }
  $paths finish
  if {![llength $found]} { error "no propagated clock at [get_full_name $pin]" }
  return [tcl::mathfunc::max {*}$found]
}

# Nets of the clock tree: from clk through clock buffers, inverters and gates
# (clock pins in, outputs out). Repair may also use clkbuf cells on data
# nets, so a cell's master alone does not place it in the tree.
proc clock_tree_nets {block} {
  set nets [dict create]
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv)_} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[$inst findITerm [expr {[string match *clkinv* $master] || [string match *__inv_* $master] ? "Y" : "X"}]] getNet]
      } elseif {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$out ne "NULL"} { lappend front $out }
    }
  }
  return $nets
}
