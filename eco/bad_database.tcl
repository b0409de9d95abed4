# A copy of a database with one fault that eco/check_eco.tcl must catch
# (ECO_BAD: flop, sram, clock or diode; ECO_BAD_INPUT, ECO_BAD_OUTPUT)
read_db $::env(ECO_BAD_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(ECO_BAD) {
  flop {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
    set inst [odb::dbInst_create $block $master eco_bad_flop]
    set box [$block getCoreArea]
    $inst setLocation [expr {[$box xMin] + 100 * $dbu}] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  sram {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 10 * $dbu}] $y
      $inst setPlacementStatus $status
      break
    }
  }
  clock {
    set done 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $done} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || ![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
        set other [expr {$master eq "sky130_fd_sc_hd__clkbuf_16" ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
        $inst swapMaster [[ord::get_db] findMaster $other]
        puts "bad database: [$inst getName] from $master to $other"
        set done 1
        break
      }
    }
  }
  diode {
    # An antenna diode beside a clock pin of the first clock net with a
    # sink, as the route step's antenna repair had added one
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set done 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $done} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [odb::dbInst_create $block $master eco_bad_diode]
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm DIODE] connect $net
        puts "bad database: eco_bad_diode on [$net getName] at [$iterm getName]"
        set done 1
        break
      }
    }
    if {!$done} { error "bad database: no clock net with a sink" }
  }
  default { error "bad database: no fault $::env(ECO_BAD)" }
}
puts "bad database: $::env(ECO_BAD) fault"
write_db $::env(ECO_BAD_OUTPUT)
