# Reset assertion paths: the worst setup and hold slack of the timed paths
# from each reset synchronizer's second stage through the clear and preset
# arcs of the registers it resets, and of the paths among them that end at a
# clock gate's enable, on one database at one corner in functional mode.
#
# RESET_ODB     database
# CORNER        corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
# RESET_SPEF    extracted parasitics; without it, placement estimates, with
#               ideal clocks unless RESET_TREE is 1 (a database after the
#               clock tree)
# RESET_SDCS    SDCs read after the functional one (the ECO revision's own)
# CLK_PERIOD    clk period, 12.5 unless set
# RESET_REPORT  report file
#
# The SDC's reset_assertion_stages names each second stage, the clear and
# preset pins it reaches and the data pins of those registers. The script
# fails if a stage is missing, reaches no clear or preset pin, or has no
# timed path through them, since then nothing was measured.
source flow/config.tcl
set corner $::env(CORNER)
source flow/load.tcl
read_db $::env(RESET_ODB)
source flow/rc.tcl
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 12.5}]
set spef [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : ""}]
# With extracted parasitics the tree is built and the clocks propagate; a
# placed database without them is timed with ideal clocks.
set tree [expr {$spef ne "" || ([info exists ::env(RESET_TREE)] && $::env(RESET_TREE) == 1)}]
if {$tree} { set ::clock_tree_built 1 }
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc $func_sdc
if {[info exists ::env(RESET_SDCS)]} {
  foreach sdc $::env(RESET_SDCS) { read_sdc $sdc }
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  if {$tree} { set_propagated_clock [all_clocks] }
  estimate_parasitics -placement
}
if {$::sta_preset_clear_arcs_enabled != 1} {
  error "reset paths: the SDC does not enable the clear and preset arcs"
}

set gates [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] -filter "direction == input"]
set gate_enables {}
foreach pin $gates {
  if {[get_property $pin lib_pin_name] eq "GATE"} { lappend gate_enables $pin }
}

proc slack_line {label paths} {
  if {[llength $paths] == 0} { return "$label none" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  return [format "%s %.3f %s" $label $slack $endpoint]
}

set report [open $::env(RESET_REPORT) w]
puts $report "corner $corner, func mode, clk at $clk_period ns, parasitics [expr {$spef ne "" ? $spef : "placement estimates"}]"
puts $report "lines: stage, check, worst slack in ns, endpoint"
foreach sync {u_core_rst_sync u_axil_rst_sync} {
  if {![dict exists $reset_assertion_stages $sync]} {
    close $report
    error "reset paths: the SDC names no second stage for $sync"
  }
  lassign [dict get $reset_assertion_stages $sync] stage async_pins data_pins
  if {[llength $async_pins] == 0} {
    close $report
    error "reset paths: $sync reaches no clear or preset pin"
  }
  # A search's paths are valid only until the next search, so each is read
  # at once.
  # The second -through, the registers' outputs, keeps the recovery and
  # removal checks at the clear and preset pins themselves out.
  set outputs [get_pins -of_objects [get_cells -of_objects $async_pins] -filter "direction == output"]
  set lines [list "$sync clear_preset_pins [llength $async_pins]"]
  foreach {check delay to} [list setup max {} hold min {} gate_enable_setup max $gate_enables gate_enable_hold min $gate_enables] {
    set to_args [expr {[llength $to] ? [list -to $to] : {}}]
    set paths [find_timing_paths -from $stage -through $async_pins -through $outputs {*}$to_args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0 && [llength $to] == 0} {
      close $report
      error "reset paths: no timed $check path from $sync through its clear and preset pins"
    }
    lappend lines [slack_line "$sync $check" $paths]
  }
  puts $report [join $lines "\n"]
}
close $report
foreach sync {u_core_rst_sync u_axil_rst_sync} {
  lassign [dict get $reset_assertion_stages $sync] stage async_pins data_pins
  set outputs [get_pins -of_objects [get_cells -of_objects $async_pins] -filter "direction == output"]
  report_checks -from $stage -through $async_pins -through $outputs -path_delay max -fields {fanout cap slew} >> $::env(RESET_REPORT)
  report_checks -from $stage -through $async_pins -through $outputs -path_delay min >> $::env(RESET_REPORT)
}
puts [exec head -n 12 $::env(RESET_REPORT)]
