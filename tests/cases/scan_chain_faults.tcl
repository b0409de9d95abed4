# Bad chains for scripts/scan_shift_sim.sh, each written as its own database
# Usage: DB=... REPORT=... OUT=... openroad -exit -no_init tests/cases/scan_chain_faults.tcl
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

proc scan_data {block chain position} {
  set name [lindex $chain $position]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return [$inst findITerm SCD]
}

# Two chains crossed: the SCD pins of chain 2's flop 101 and chain 5's
# flop 301 trade nets
read_db $database
set block [ord::get_db_block]
set first [scan_data $block [dict get $chains 2] 100]
set second [scan_data $block [dict get $chains 5] 300]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $out/scan_crossed.odb

# Crossing undone
$first disconnect
$second disconnect
$first connect $first_net
$second connect $second_net

# One flop skipped: chain 3's flop 501 takes its SCD from flop 499, so
# the chain is one shorter than its report
set chain [dict get $chains 3]
set skipped_from [[[$block findInst [lindex $chain 498]] findITerm Q] getNet]
set target [scan_data $block $chain 500]
$target disconnect
$target connect $skipped_from
write_db $out/scan_short.odb
