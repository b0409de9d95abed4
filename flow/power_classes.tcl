# Instance classes for the power tables, and the netlist for simulation
set database $::env(POWER_DB)
set out $::env(POWER_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

read_db $database
set block [ord::get_db_block]

# Clock tree of clk
# Buffers, inverters and clock gates are followed from the clk port down to
# the flops and SRAMs, through the divider's gate as well. A cell whose
# output drives nothing (the tree's dummy loads) still belongs to the tree.
set clock_cells {clkbuf buf clkinv clkinvlp inv bufinv clkdlybuf4s15 clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50 dlygate4sd1 dlygate4sd2 dlygate4sd3 dlymetal6s2s dlymetal6s4s dlymetal6s6s sdlclkp dlclkp}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "Error: no clk port in $database"
  exit 1
}
set frontier [list [$clock_port getNet]]
set level 0
while {[llength $frontier] > 0} {
  incr level
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists clock_level($name)]} continue
      if {![regexp {^sky130_fd_sc_hd__(.*)_[0-9]+$} [[$inst getMaster] getName] -> base]} continue
      if {[lsearch -exact $clock_cells $base] < 0} continue
      if {$base in {sdlclkp dlclkp} && [[$iterm getMTerm] getName] ne "CLK"} continue
      set clock_level($name) $level
      set clock_kind($name) load
      if {$base in {sdlclkp dlclkp}} { set clock_kind($name) gate }
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        if {$clock_kind($name) ne "gate"} { set clock_kind($name) buffer }
        lappend next [$output getNet]
      }
    }
  }
  set frontier $next
}

# Class of each instance
# Buffers that the RTL instantiates (the SRAM pin drivers) count as logic,
# so that the repeaters are the ones the flow inserted.
set table [open $out/classes.tsv w]
puts $table "instance\tcell\tclass\tlevel\tkind"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set tree_level -
  set kind -
  regexp {^sky130_fd_sc_hd__(.*)_[0-9]+$} $cell -> base
  if {![regexp {^sky130_fd_sc_hd__} $cell]} { set base $cell }
  if {[$master getType] eq "BLOCK"} {
    set class sram
  } elseif {[info exists clock_level($name)]} {
    set class clock
    set tree_level $clock_level($name)
    set kind $clock_kind($name)
  } elseif {[string match tapvpwrvgnd* $base]} {
    set class tap
  } elseif {[regexp {^(fill|decap)} $base]} {
    set class fill
  } elseif {$base eq "diode"} {
    set class diode
  } elseif {[regexp {^(s?e?df|dl[rx])} $base]} {
    set class flop
  } elseif {[regexp {^(dlygate|dlymetal|clkdlybuf)} $base]} {
    set class hold
  } elseif {$base in {buf clkbuf} && ![string match *.* $name]} {
    set class repeater
  } else {
    set class logic
  }
  dict incr counts $class
  puts $table "[string map {\\ {}} $name]\t$cell\t$class\t$tree_level\t$kind"
}
close $table
dict for {class count} $counts { puts "class $class $count" }
puts "clock tree levels [expr {$level - 1}]"

# Netlist for simulation
# Taps and fill have no signal pins and no model, so they stay out of it.
if {[info exists ::env(POWER_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(POWER_NETLIST)
}
