# Scan chains stitched by location after global placement, shift enable on scan_en
source flow/config.tcl
source flow/load.tcl
read_db $build/7_global_place.odb

set block [ord::get_db_block]
set chain_count 8
set scan_enable [[$block findBTerm scan_en] getNet]
set async_inputs {rst_n axil_rst_n}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chain_count} { error "only $total scan flops" }

# A synchronizer's first stage, whose D comes from an asynchronous input
proc first_stage {inst async_inputs} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $async_inputs} { return 1 }
  }
  return 0
}

# Chain ends
# The scan ports keep a 10 ns budget in func mode, which leaves about 1.6 ns
# at 12.0 ns for the path from the last flop to scan_out and from scan_in to
# the first. Each chain therefore starts and ends on the free-running clk
# flops nearest its two pins. Synchronizer stages, gated flops and flops with
# a reset are left for the bands, since they would add clock latency, an
# unrelated clock or a slower scan setup to a port path.
set clock_net [[$block findBTerm clk] getNet]
proc pin_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc end_candidate {inst clock_net async_inputs} {
  if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} { return 0 }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} { return 0 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getInst] findITerm D] eq "NULL"} continue
    if {[first_stage [$iterm getInst] $async_inputs]} { return 0 }
  }
  return 1
}
proc nearest {flops location taken} {
  lassign $location px py
  set best ""
  set best_distance 0
  foreach entry $flops {
    lassign $entry inst x y
    if {[dict exists $taken $inst]} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no flop left for a chain end" }
  return $best
}

# A tie cell that drives nothing any more is removed with its nets
proc drop_unused_tie {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets { odb::dbNet_destroy $net }
}

set candidates [lmap entry $flops {expr {[end_candidate [lindex $entry 0] $clock_net $async_inputs] ? $entry : [continue]}}]
set taken {}
set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  set head [nearest $candidates [pin_location $block scan_in\[$k\]] $taken]
  dict set taken $head 1
  set tail [nearest $candidates [pin_location $block scan_out\[$k\]] $taken]
  dict set taken $tail 1
  lappend heads $head
  lappend tails $tail
}

# Chain bodies
# The other flops are cut into horizontal bands of equal count. Chain k
# runs east through the lower half of its band and back west through the
# upper half, between its head and tail.
set body [lmap entry $flops {expr {[dict exists $taken [lindex $entry 0]] ? [continue] : $entry}}]
set body [lsort -integer -index 2 $body]
set body_count [llength $body]
set report [open $build/reports/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set band [lrange $body [expr {$k * $body_count / $chain_count}] [expr {($k + 1) * $body_count / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set chain [concat [list [lindex $heads $k]] [lmap entry [concat $east $west] {lindex $entry 0}] [list [lindex $tails $k]]]
  if {[first_stage [lindex $chain end] $async_inputs]} { error "chain $k ends on a synchronizer" }

  set previous [[$block findBTerm scan_in\[$k\]] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # scan_out[k] is tied low in the RTL through a port buffer. The buffer
  # and its tie go, the port takes the chain's last Q, and placement
  # buffers the port again beside its pin.
  set port [$block findBTerm scan_out\[$k\]]
  set tied [$port getNet]
  set driver {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "scan_out\[$k\] has no driver" }
  set driver_inst [$driver getInst]
  set driver_cell [[$driver_inst getMaster] getName]
  if {![string match *conb* $driver_cell]} {
    set buffer_input [lindex [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set constant [$buffer_input getNet]
    set ties [lmap iterm [$constant getITerms] {expr {[string match *conb* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
    if {![llength $ties]} { error "scan_out\[$k\] is driven by $driver_cell from a net that is not tied" }
    odb::dbInst_destroy $driver_inst
    drop_unused_tie [lindex $ties 0]
    $port disconnect
    odb::dbNet_destroy $tied
  } else {
    $port disconnect
    drop_unused_tie $driver_inst
  }
  $port connect $previous

  set dbu [$block getDbUnitsPerMicron]
  set reach {}
  foreach {pin inst} [list scan_in\[$k\] [lindex $chain 0] scan_out\[$k\] [lindex $chain end]] {
    lassign [pin_location $block $pin] px py
    set box [$inst getBBox]
    lappend reach [format %.0f [expr {(abs([$box xMin] - $px) + abs([$box yMin] - $py)) / double($dbu)}]]
  }
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain] head [lindex $reach 0] um tail [lindex $reach 1] um"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan: chain $k, [llength $chain] flops"
}
close $report

write_db $build/8_scan_stitch.odb
