# Procedures of the derivative's closing edits on a routed database, for
# flow/lp/clock_leaves.tcl and flow/lp/routed_edits.tcl. They read the
# database and the timer of the session that sources them.

# Timing at 12.0 ns on a routed database's extracted parasitics. Placement
# estimates come first, for nets without wires; the SDC's port loads reach
# the delay calculation only once the SPEF is read again after it.
proc routed_timing {spef} {
  estimate_parasitics -placement
  read_spef $spef
  set ::clk_period 12.0
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  read_sdc constraints/weald_iov_eco_func.sdc
  read_spef $spef
}

# The timer's pin of a database pin
proc timer_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Largest transition at a pin, in ns ("" where the timer has none)
proc pin_slew {iterm} {
  return [get_property [timer_pin $iterm] slew_max]
}

# A cell is an antenna diode if it has no output
proc diode_master? {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return 0 }
  }
  return [expr {![$master isBlock]}]
}

# A clock sink is a clock net's load that is neither a buffer, an inverter
# nor a diode: a flop's or latch's clock pin, a clock gate's or an SRAM's.
proc clock_sink? {iterm} {
  if {![$iterm isInputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {![info exists ::sink_masters($name)]} {
    if {[$master isBlock]} {
      set ::sink_masters($name) 1
    } elseif {[diode_master? $master]} {
      set ::sink_masters($name) 0
    } else {
      set cell [get_lib_cells */$name]
      set ::sink_masters($name) [expr {![get_property $cell is_buffer] && ![get_property $cell is_inverter]}]
    }
  }
  return $::sink_masters($name)
}

# A net's driving pin, or "" where a port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The master one drive strength up in the same family, or "" at the top
proc next_drive {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} { return "" }
  foreach up {2 4 6 8 12 16} {
    if {$up > $drive && [[ord::get_db] findMaster $family$up] ne "NULL"} { return $family$up }
  }
  return ""
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
