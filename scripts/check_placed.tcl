# Placed-database integrity for CI: constraints, macros and supplies.
# Usage: openroad -exit -no_init scripts/check_placed.tcl (DB and MODE from env)
source flow/config.tcl
source flow/load.tcl

set database $::env(DB)
set mode $::env(MODE)
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

if {![file exists $database]} {
  puts "FAIL  database: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Constraints
# Every get_* in the SDC must match something, so warnings from reading it
# count as failures.
set clk_period $base_period
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/weald_iov_${mode}.sdc"}]
set sdc_log [file join $build check_placed_${mode}_sdc.log]
sta::redirect_file_begin $sdc_log
set read_error [catch {read_sdc $sdc} message]
sta::redirect_file_end
set sdc_text [read [open $sdc_log]]
set warnings [regexp -all -line {^(\[WARNING|Warning|Error)} $sdc_text]
result sdc_read [expr {!$read_error && $warnings == 0}] "$warnings warnings or errors reading $sdc ($message), see $sdc_log"

# Unconstrained endpoints, unclocked registers, loops
sta::with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
result check_setup [expr {$setup_text eq ""}] [string range $setup_text 0 600]

# Macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  result macro_inside/[$inst getName] $inside "outside the die"
  set status [$inst getPlacementStatus]
  result macro_fixed/[$inst getName] [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
}
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros, expected 8"
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    result macro_overlap/[$first getName]/[$second getName] [expr {!$overlap}] "overlap"
  }
}

# Supplies
# Every supply pin of every instance is on a net of its own kind.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
result supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected, first [lrange $unconnected 0 4]"

puts "check_placed $mode: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
