# The reset synchronizers' second stages and the delay cells after them,
# for the ECO round's setup step (eco/eco_round.tcl) and the probe
# (eco/reset_delay_probe.tcl)

set reset_syncs {u_core_rst_sync u_axil_rst_sync}

# The second-stage flop of sync
proc reset_second_stage {block sync} {
  foreach inst [$block getInsts] {
    if {[regexp "^${sync}\\.stage2_n" [$inst getName]]} { return $inst }
  }
  error "no second stage of $sync"
}

# Delay cells between a second stage and the first clocked cells after it
proc stage_delay_cells {stage} {
  set found {}
  set seen [dict create]
  set nets [list [[$stage findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst isBlock]} continue
      dict set seen [$inst getName] 1
      if {[regexp {__(dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} { lappend found $inst }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  return $found
}
