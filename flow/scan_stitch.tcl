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

# Chain k takes the k-th horizontal band of equal flop count. It runs east
# through the lower half of its band and back west through the upper half,
# so both of its ends are near the scan pins on the west edge.
set flops [lsort -integer -index 2 $flops]
set report [open $build/reports/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set band [lrange $flops [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set chain [lmap entry [concat $east $west] {lindex $entry 0}]

  # A chain never ends on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [first_stage [lindex $chain $i] $async_inputs]} {incr i -1} {}
  if {$i != $last} {
    set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
  }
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

  # scan_out[k] is tied low in the RTL: hand its port, or the port buffer
  # behind it, over to the chain's last Q
  set port [$block findBTerm scan_out\[$k\]]
  set tied [$port getNet]
  set driver {}
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "scan_out\[$k\] has no driver" }
  set driver_cell [[[$driver getInst] getMaster] getName]
  if {[string match *conb* $driver_cell]} {
    $port disconnect
    $port connect $previous
  } else {
    set buffer_input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set constant [lmap iterm [[$buffer_input getNet] getITerms] {expr {[string match *conb* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    if {![llength $constant]} { error "scan_out\[$k\] is driven by $driver_cell from a net that is not tied" }
    $buffer_input disconnect
    $buffer_input connect $previous
  }

  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan: chain $k, [llength $chain] flops"
}
close $report

write_db $build/8_scan_stitch.odb
