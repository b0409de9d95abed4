# Registers and port registers of the derivative

# A register is a macro or a cell whose Liberty view launches from a clock or
# a latch enable. The delay cells (dlygate, dlymetal, clkdlybuf) have only
# combinational arcs, so hold repair's cells on a port path never end it.
# Clock gates have no such arc either: their enable is an end of the search
# below, not a register.
proc register_master? {master} {
  if {[$master isBlock]} { return 1 }
  set name [$master getName]
  if {[info exists ::register_masters($name)]} { return $::register_masters($name) }
  set found 0
  set cell [sta::find_liberty_cell $name]
  if {$cell ne "NULL" && $cell ne ""} {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {{Reg Clk to Q} {Latch En to Q}}} {
        set found 1
        break
      }
    }
  }
  set ::register_masters($name) $found
  return $found
}

proc is_sequential {inst} {
  return [register_master? [$inst getMaster]]
}

# Registers that a data port reaches, or that reach one, as {name inst}.
# The timing graph is walked from the data inputs to the registers whose
# data pins they reach, and back from the outputs to the registers that
# launch them, so delay cells and logic on the way count as logic. Clock,
# reset and test ports carry no data in functional mode and are left out.
set port_skip_inputs {clk rst_n axil_rst_n scan_en scan_mode}

proc port_registers {} {
  set found [dict create]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $::port_skip_inputs ? [continue] : $port}}]
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_sequential $inst]} continue
    dict set found [$inst getName] $inst
  }
  if {![dict size $found]} { error "no port registers found" }
  return $found
}
