# Clock nets of a routed database whose sinks exceed the clock-pin bar at tt,
# on its extracted parasitics (LEAVES_DB, LEAVES_SPEF), written to
# LEAVES_OUTPUT for the next closing round's edits (flow/lp/routed_edits.tcl)
#
# The specification holds every clock pin to 150 ps at tt. The tree stage
# sizes its leaves on placement estimates at ss, and the first closing round
# leaves clock nets alone, so sign-off of that round found 22 clock pins
# over, on leaf nets of clkbuf_8 and on one clkbuf_16 that drives nine clock
# gates (158.3 ps at worst). The bar here is 140 ps, since the edits' own
# rerouting and the antenna diodes that its repair adds move the figure by
# a few ps. A net over it gets its driver one size up, or, where that is
# already a clkbuf_16, a second driver of the same size beside it that
# takes half of its sinks, so that the level count stays as built.
source flow/config.tcl
set corner tt_025C_1v80
source flow/load.tcl
source flow/lp/routed_lib.tcl
foreach name {LEAVES_DB LEAVES_SPEF LEAVES_OUTPUT} {
  if {![info exists ::env($name)]} { error "clock leaves: $name is not set" }
}
foreach file [list $::env(LEAVES_DB) $::env(LEAVES_SPEF)] {
  if {![file exists $file]} { error "clock leaves: no $file" }
}
read_db $::env(LEAVES_DB)
routed_timing $::env(LEAVES_SPEF)

set bar 0.140
set block [ord::get_db_block]
set lines {}
set sinks_seen 0
set sinks_over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![clock_sink? $iterm]} continue
    set slew [pin_slew $iterm]
    if {$slew eq ""} { error "clock leaves: no slew at [$iterm getName]" }
    incr sinks
    incr sinks_seen
    if {$slew > 0.150} { incr sinks_over }
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $bar} continue
  set driver [net_driver $net]
  if {$driver eq ""} { error "clock leaves: [$net getName] is over the bar and driven by a port" }
  set master [[[$driver getInst] getMaster] getName]
  set up [next_drive $master]
  set action [expr {$up ne "" ? "resize $up" : "clone $master"}]
  lappend lines [format "%s %s %s %.4f %d %s" [$net getName] [[$driver getInst] getName] $master $worst $sinks $action]
}
if {$sinks_seen == 0} { error "clock leaves: no clock sinks found" }
set file [open $::env(LEAVES_OUTPUT) w]
puts $file "# net driver master worst_slew_ns sinks action; clock sinks at tt: $sinks_seen, over 150 ps: $sinks_over, nets over [format %.0f [expr {$bar * 1000}]] ps: [llength $lines]"
foreach line $lines { puts $file $line }
close $file
puts "clock leaves: $sinks_seen clock sinks, $sinks_over over 150 ps, [llength $lines] nets over [format %.0f [expr {$bar * 1000}]] ps"
