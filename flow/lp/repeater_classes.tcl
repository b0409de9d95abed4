# Repeaters classed by the net they serve
set out $::env(REPEATER_OUT)
file mkdir $out

# Instance classes of the power tables
# The repeaters, hold cells and clock tree are those of
# flow/power_classes.tcl, so that counts agree with make power-table. That
# script counts inverters as logic, so inverters that the flow inserted
# outside the tree (named, not numbered by synthesis) join the repeaters here.
set ::env(POWER_DB) $::env(REPEATER_DB)
set ::env(POWER_OUT) $out
unset -nocomplain ::env(POWER_NETLIST)
source flow/power_classes.tcl
set block [ord::get_db_block]

set power_class [dict create]
set classes [open $out/classes.tsv]
gets $classes
while {[gets $classes line] >= 0} {
  lassign [split $line \t] name cell class
  if {$class eq "logic" && [regexp {__(clk)?inv_[0-9]+$} $cell] && ![regexp {^_[0-9]+_$|\.} $name]} { set class repeater }
  if {$class in {repeater hold clock}} { dict set power_class $name $class }
}
close $classes

# Kinds of cell
set buffer_cells {buf bufbuf clkbuf inv clkinv clkinvlp bufinv dlygate4sd1 dlygate4sd2 dlygate4sd3 dlymetal6s2s dlymetal6s4s dlymetal6s6s clkdlybuf4s15 clkdlybuf4s18 clkdlybuf4s25 clkdlybuf4s50}
set master_kind [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [$master getName]
    set base $cell
    regexp {^sky130_fd_sc_hd__(.*)_[0-9]+$} $cell -> base
    if {[$master getType] eq "BLOCK"} {
      set kind sram
    } elseif {$base in $buffer_cells} {
      set kind buffer
    } elseif {[regexp {^(s?e?df|s?dlclkp|dl[rx])} $base]} {
      set kind sequential
    } elseif {$base eq "diode" || [regexp {^(fill|decap|tapvpwrvgnd)} $base]} {
      set kind passive
    } elseif {$base eq "conb"} {
      set kind tie
    } else {
      set kind logic
    }
    dict set master_kind $cell $kind
  }
}

proc kind_of {inst} {
  return [dict get $::master_kind [[$inst getMaster] getName]]
}

proc clean_name {name} {
  return [string map {\\ {}} $name]
}

proc is_port {pin} {
  return [string match *dbBTerm $pin]
}

proc port_base {bterm} {
  return [regsub {\[[0-9]+\]$} [$bterm getName] {}]
}

# Real loads and driver
# Buffers and inverters are crossed, the SRAM wrappers' pin drivers too, so
# a load is a logic, flop or SRAM pin or an output port.
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    if {$kind eq "passive"} continue
    if {$kind eq "buffer"} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend loads {*}[real_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

proc real_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[kind_of $inst] ne "buffer"} { return $iterm }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        return [real_driver [$input getNet]]
      }
    }
  }
  return NULL
}

# Register groups
# Registers keep their RTL names, with the module path for those inside a
# named instance, so a group is that name without indices.
proc register_group {inst} {
  return [regsub {\$.*$} [regsub -all {\[[0-9]+\]} [clean_name [$inst getName]] {}] {}]
}

proc bank_of {inst} {
  if {[regexp {^u_queue_([ab])\.} [clean_name [$inst getName]] -> bank]} { return [string toupper $bank] }
  return ?
}

# Tag of a pin where a cone ends
proc end_tag {load} {
  if {[is_port $load]} { return "port [port_base $load]" }
  set inst [$load getInst]
  set pin [[$load getMTerm] getName]
  switch [kind_of $inst] {
    sram {
      return "sram [bank_of $inst] [regsub {\[[0-9]+\]$} $pin {}]"
    }
    sequential {
      if {$pin in {SCD SCE}} { return scan }
      if {$pin in {RESET_B SET_B}} { return reset }
      if {$pin eq "CLK"} { return "clock [register_group $inst]" }
      if {$pin eq "GATE"} { return "gate [register_group $inst]" }
      return "register [register_group $inst]"
    }
  }
  return logic
}

proc start_tag {driver} {
  if {$driver eq "NULL"} { return none }
  if {[is_port $driver]} { return "port [port_base $driver]" }
  set inst [$driver getInst]
  switch [kind_of $inst] {
    sram { return "sram [bank_of $inst] [regsub {\[[0-9]+\]$} [[$driver getMTerm] getName] {}]" }
    sequential { return "register [register_group $inst]" }
    tie { return tie }
  }
  return logic
}

# Cones through logic
# Endpoints forward and startpoints backward, as sets of tags, kept per net.
proc forward_tags {net} {
  set id [$net getId]
  if {[info exists ::forward_memo($id)]} { return $::forward_memo($id) }
  set ::forward_memo($id) {}
  set tags [dict create]
  foreach load [real_loads $net] {
    set tag [end_tag $load]
    if {$tag ne "logic"} {
      dict set tags $tag 1
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        foreach tag [forward_tags [$output getNet]] { dict set tags $tag 1 }
      }
    }
  }
  set ::forward_memo($id) [dict keys $tags]
  return $::forward_memo($id)
}

proc backward_tags {net} {
  set id [$net getId]
  if {[info exists ::backward_memo($id)]} { return $::backward_memo($id) }
  set ::backward_memo($id) {}
  set driver [real_driver $net]
  set tag [start_tag $driver]
  set tags [dict create]
  if {$tag ne "logic"} {
    dict set tags $tag 1
  } else {
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        foreach tag [backward_tags [$input getNet]] { dict set tags $tag 1 }
      }
    }
  }
  set ::backward_memo($id) [dict keys $tags]
  return $::backward_memo($id)
}

proc pin_name {pin} {
  if {$pin eq "NULL"} { return - }
  if {[is_port $pin]} { return [$pin getName] }
  return "[clean_name [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
}

# Class of each repeater
# A net counts as high fanout from this many real loads on its whole buffer
# tree. An ingress data bit reaches a few CRC taps and registers, while the
# skid buffer's selects and enables reach a cell for every bit.
set high_fanout 32
set table [open $out/repeaters.tsv w]
puts $table "instance\tmaster\tclass\tdriver\tloads\tnet_loads\tendpoints"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [clean_name [$inst getName]]
  if {![dict exists $power_class $name]} continue
  set master [[$inst getMaster] getName]
  switch [dict get $power_class $name] {
    hold { set class hold_delay }
    clock { set class clock_tree }
  }
  if {[dict get $power_class $name] ne "repeater"} {
    puts $table "$name\t$master\t$class\t-\t-\t-\t-"
    dict incr counts $class
    continue
  }

  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getIoType] eq "INPUT"} { set input_net [$iterm getNet] }
    if {[$iterm getIoType] eq "OUTPUT"} { set output_net [$iterm getNet] }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    puts "Error: repeater $name has an unconnected input or output"
    exit 1
  }
  set driver [real_driver $input_net]
  set loads [real_loads $output_net]
  if {$driver eq "NULL"} {
    puts "Error: repeater $name has no real driver"
    exit 1
  }
  if {[llength $loads] == 0} {
    puts $table "$name\t$master\tunloaded\t[pin_name $driver]\t0\t-\t-"
    dict incr counts unloaded
    continue
  }
  set driver_net [$driver getNet]
  set driver_id [$driver_net getId]
  if {![info exists net_loads($driver_id)]} { set net_loads($driver_id) [llength [real_loads $driver_net]] }

  # Tags of driver and loads
  set start [start_tag $driver]
  set starts [list $start]
  if {$start eq "logic"} { set starts [backward_tags $driver_net] }
  set direct {}
  set ends {}
  foreach load $loads {
    set tag [end_tag $load]
    lappend direct $tag
    if {$tag ne "logic"} {
      lappend ends $tag
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend ends {*}[forward_tags [$output getNet]]
      }
    }
  }
  set ends [lsort -unique $ends]
  set direct [lsort -unique $direct]

  # Scan and reset nets
  set class ""
  set scan_ends [lsearch -all -inline -not -regexp $ends {^(scan|port scan_out)$}]
  set reset_ends [lsearch -all -inline -not -exact $ends reset]
  if {[regexp {^port scan_} $start] || ([llength $ends] > 0 && [llength $scan_ends] == 0)} {
    set class scan
  } elseif {[regexp {^port (rst_n|axil_rst_n)$} $start] || ([llength $ends] > 0 && [llength $reset_ends] == 0)} {
    set class reset
  }

  # SRAM inputs
  if {$class eq ""} {
    set banks {}
    set pins {}
    foreach tag $direct {
      if {[lindex $tag 0] eq "sram"} {
        lappend banks [lindex $tag 1]
        lappend pins [lindex $tag 2]
      }
    }
    set banks [lsort -unique $banks]
    if {[llength $banks] > 0} {
      set bank [expr {[llength $banks] == 1 ? [string tolower $banks] : "ab"}]
      if {[lsort -unique $pins] eq "din0"} {
        set class "bank_${bank}_write_data"
      } else {
        set class "bank_${bank}_address"
      }
    }
  }

  # Read data, from dout1 up to the compare
  if {$class eq "" && [regexp {^(sram ([AB]) dout1|register u_compare\.capture_([ab]))$} $start -> -> sram_bank capture_bank]} {
    set class "bank_[string tolower $sram_bank$capture_bank]_read_data"
  }

  # Release data
  set release {^(register u_release\.entry_(data|first|bad)|register rel_(data|parity|first)|port rel_(data|parity|first))$}
  if {$class eq "" && $net_loads($driver_id) < $high_fanout
      && ([regexp $release $start] || [llength [lsearch -all -regexp $ends $release]] > 0)} {
    set class release_data
  }

  # Ingress control
  # The CRC state and the data registers reach many cells too, but they
  # carry data, so they stay with the CRC or the write data.
  set ingress_data {^register u_ingress_[ab]\.(port_beat|port_parity_q|skid_entry|crc_state|write_data)$}
  if {$class eq "" && $net_loads($driver_id) >= $high_fanout && ![regexp $ingress_data $start]
      && [llength [lsearch -all -regexp $starts {^(register u_ingress_|port [ab]_)}]] > 0} {
    set class ingress_control
  }

  # CRC inputs
  if {$class eq ""} {
    set sides {}
    foreach tag $ends {
      if {[regexp {^register u_ingress_([ab])\.crc_state$} $tag -> side]} { lappend sides $side }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] > 0} { set class "crc_input_[join $sides {}]" }
  }

  # Input ports to their registers
  if {$class eq "" && [regexp {^port } $start] && $net_loads($driver_id) < $high_fanout} {
    set class input_ports
  }

  if {$class eq ""} {
    set class [expr {$net_loads($driver_id) >= $high_fanout ? "other_fanout" : "other"}]
  }
  set shown [lrange $ends 0 3]
  if {[llength $ends] > 4} { lappend shown "+[expr {[llength $ends] - 4}]" }
  puts $table "$name\t$master\t$class\t[pin_name $driver]\t[llength $loads]\t$net_loads($driver_id)\t[join $shown {, }]"
  dict incr counts $class
}
close $table
foreach class [lsort [dict keys $counts]] { puts "repeater class $class [dict get $counts $class]" }
