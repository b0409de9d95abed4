# Clock arrival procedures shared by the clock report and the closing edits

# Latency of the rising clock edge at a clock pin, early and late, with the
# derates of the SDC
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      lappend found [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $found]} { return {} }
  return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

# Registers and SRAMs on port paths: those that a data port reaches, or that
# reach one, through any depth of logic. The clock, reset and test ports are
# left out, since they carry no data in functional mode.
set port_skip_inputs {clk scan_en scan_mode rst_n axil_rst_n}
# Flops (sdf, df, edf, sedf), latches and clock gates (dl, sdl), but not the
# delay cells (dlygate, dlymetal): taken for registers, a hold cell on a
# scan_in path hid the chain's first flop from the port registers.
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {__(sdf|df|dl(?!y)|sdl|edf|sedf)} [$master getName]]
}
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $::port_skip_inputs || [$bterm getSigType] in {POWER GROUND}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create]
    set todo [list $net]
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# The instance that drives the net on an instance's pin
proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return [$candidate getInst] }
  }
  return ""
}
