# Early port registers, first in the setup step of the derivative's fourth
# closing round (LP_CLOSE_EDITS_4 in flow/lp.mk), in place of the released
# closing round's port-skew edit (flow/close_edits.tcl, part skew)
#
# The third round's sign-off (--only slack,clocks,electrical) read a
# port-register skew of 0.960 ns at ss: u_ingress_b.port_beat[96] at 4.762
# ns against a mean of 5.722 ns, 118 of 454 port registers beyond 0.5 ns,
# all of them early. They are the input registers of the two ingress units
# on 17 leaves along the south edge, 8 of the 9 leaves of
# clknet_4_8__leaf_clk_regs and 8 of the 11 of clknet_4_9__leaf_clk_regs
# (0.72 to 0.96 ns early), and one of clknet_4_14__leaf_clk_regs. The
# released edit had not seen them: flow/clock_lib.tcl's is_sequential takes
# every cell whose name starts with dl for a latch, the hold delay cells
# (dlygate4sd3) among them, so port_registers stops at the hold cells that
# hold repair put after the input ports. The released stages read that
# file, so it stays as it is; here is_sequential is defined again without
# the delay cells, which gave 118 registers beyond 0.5 ns with sign-off's
# arrivals, the count that sign-off gives.
#
# As in the released edit, each leaf buffer whose earliest port register is
# more than 0.35 ns before the mean (at ss, the middle of the early and
# late latency, which is how sign-off compares arrivals) gets delay cells
# ahead of it until it is within that aim, while its latest port register
# stays within it on the late side. Where more than 0.3 ns is missing the
# cell is a clkdlybuf4s25_1 (about 0.5 ns at ss), else a clkbuf_2 (about
# 0.16 ns at ss in the third round); four cells at the most.

source flow/clock_lib.tcl
proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  if {[regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]} { return 0 }
  return [regexp {__(sdf|df|dl|sdl|edf|sedf)} [$master getName]]
}

set early_block [ord::get_db_block]
set early_dbu [$early_block getDbUnitsPerMicron]
set early_log [open $build/reports/close_port_early_$tag.txt w]
set early_aim 0.35

proc early_spread {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    lassign [latency $pin] low high
    lappend arrivals [expr {($low + $high) / 2.0}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

sta::worst_slack_cmd max
set early_mean [mean_clock_arrival clk]
set early_ports [port_registers $early_block]
set early_leaves [dict create]
dict for {name inst} $early_ports {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set pin [get_pins $name/CLK]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set leaf [pin_driver $clock_iterm]
  if {$leaf eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$leaf getMaster] getName]]} continue
  dict lappend early_leaves [$leaf getName] $pin
}
puts $early_log [format "%d port registers on %d leaves, mean %.3f ns at ss" [dict size $early_ports] [dict size $early_leaves] $early_mean]

set early_cells 0
dict for {leaf pins} $early_leaves {
  lassign [early_spread $pins] earliest latest
  if {$earliest >= $early_mean - $early_aim} continue
  set start $earliest
  set added {}
  while {$earliest < $early_mean - $early_aim && [llength $added] < 4} {
    set cell [expr {$early_mean - $early_aim - $earliest > 0.3 ? "clkdlybuf4s25_1" : "clkbuf_2"}]
    lassign [[$early_block findInst $leaf] getLocation] x y
    set buffer clock_late_[incr early_cells]
    insert_buffer -buffer_cell [get_lib_cells */sky130_fd_sc_hd__$cell] -load_pins [get_pins $leaf/A] \
      -location [list [expr {$x / double($early_dbu)}] [expr {$y / double($early_dbu)}]] -buffer_name $buffer -net_name ${buffer}_net
    lappend added $cell
    lassign [early_spread $pins] earliest latest
    if {$latest > $early_mean + $early_aim} {
      puts $early_log [format "%s would clock a port register at %.3f ns, past the aim; its last cell stays" $leaf $latest]
      break
    }
  }
  puts $early_log [format "%s: %d port register(s), earliest %.3f -> %.3f ns, latest %.3f ns, ahead: %s" \
    $leaf [llength $pins] $start $earliest $latest [join $added ", "]]
}
puts $early_log "$early_cells delay cell(s) ahead of early leaves"
close $early_log
puts "close port early: $early_cells delay cell(s) ahead of early leaves"
