# Bad chains for flow/scan_view.tcl, each written as its own database
# Usage: DB=... REPORT=... OUT=... openroad -exit -no_init tests/cases/scan_view_faults.tcl
set database $::env(DB)
set report $::env(REPORT)
set out $::env(OUT)

# Flop names of each chain, in shift order
set chains {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> k]} {
    dict set chains $k {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $k $name
  }
}
close $file

read_db $database
set block [ord::get_db_block]

proc flop_at {block chains k position} {
  set name [lindex [dict get $chains $k] [expr {$position - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name at chain $k position $position" }
  return $inst
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Reordered: chain 4's flops 200 and 201 trade places. The chain still
# closes with every flop on it, so only the order comparison can see it.
set first [flop_at $block $chains 4 200]
set second [flop_at $block $chains 4 201]
set after [flop_at $block $chains 4 202]
set first_scan [[$first findITerm SCD] getNet]
set second_scan [[$second findITerm SCD] getNet]
set after_scan [[$after findITerm SCD] getNet]
reconnect [$second findITerm SCD] $first_scan
reconnect [$first findITerm SCD] [[$second findITerm Q] getNet]
reconnect [$after findITerm SCD] [[$first findITerm Q] getNet]
write_db $out/scan_view_reordered.odb

reconnect [$first findITerm SCD] $first_scan
reconnect [$second findITerm SCD] $second_scan
reconnect [$after findITerm SCD] $after_scan

# Swapped: chain 1's flops 300 and 600 trade SCD nets, so the chain skips
# flops 300 to 599, which shift round a loop of their own
set first [flop_at $block $chains 1 300]
set second [flop_at $block $chains 1 600]
set first_scan [[$first findITerm SCD] getNet]
set second_scan [[$second findITerm SCD] getNet]
reconnect [$first findITerm SCD] $second_scan
reconnect [$second findITerm SCD] $first_scan
write_db $out/scan_view_swapped.odb

reconnect [$first findITerm SCD] $first_scan
reconnect [$second findITerm SCD] $second_scan

# Forked: chain 6's flop 50 takes its SCD from flop 10, so flop 10 feeds
# two scan flops
set target [flop_at $block $chains 6 50]
reconnect [$target findITerm SCD] [[[flop_at $block $chains 6 10] findITerm Q] getNet]
write_db $out/scan_view_forked.odb
