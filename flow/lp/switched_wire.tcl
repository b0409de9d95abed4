# Switched wire of a placed database (WIRE_DB): each signal net's
# half-perimeter weighted by the toggle count of its source net on the
# workload (WIRE_TOGGLES, from scripts/saif_toggles.py), and the sources with
# the most of it. Clock nets are left out. A repeater's net takes the toggles
# of the net ahead of its chain, so nets that repair added are counted too.
read_db $::env(WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set toggles [dict create]
set file [open $::env(WIRE_TOGGLES)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 2 || ![string is integer [lindex $line 1]]} { error "unparsed toggle line: $line" }
  dict set toggles [lindex $line 0] [lindex $line 1]
}
close $file
if {![dict size $toggles]} { error "no toggle counts in $::env(WIRE_TOGGLES)" }

proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} { return $net }
    if {[string match *u_drv_* [$driver getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

set total 0.0
set weighted 0.0
set unmatched 0.0
set bins [dict create 0 0.0 1-99 0.0 100-999 0.0 1000+ 0.0]
set groups [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} continue
  set xs {}
  set ys {}
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend xs $x
    lappend ys $y
  }
  if {$clock} continue
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set total [expr {$total + $length}]
  set source [source_net $net]
  set name [string map {\\ ""} [$source getName]]
  if {![dict exists $toggles $name]} {
    set unmatched [expr {$unmatched + $length}]
    continue
  }
  set count [dict get $toggles $name]
  set weighted [expr {$weighted + $count * $length}]
  set bin [expr {$count == 0 ? "0" : ($count < 100 ? "1-99" : ($count < 1000 ? "100-999" : "1000+"))}]
  dict set bins $bin [expr {[dict get $bins $bin] + $length}]

  # Sources by their driver's name, bus indices left out; logic keeps none
  set group logic
  foreach iterm [$source getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getName]
    if {![regexp {^_\d+_$} $driver]} {
      regsub -all {\\?\[\d+\\?\]} $driver {} group
      regsub {\$.*} $group {} group
    }
  }
  if {![llength [$source getITerms]] || [llength [$source getBTerms]]} {
    if {[llength [$source getBTerms]] && [[lindex [$source getBTerms] 0] getIoType] eq "INPUT"} {
      set group "port [regsub {\[\d+\]} $name {}]"
    }
  }
  dict set groups $group [expr {([dict exists $groups $group] ? [dict get $groups $group] : 0.0) + $count * $length}]
}

puts [format "database %s" $::env(WIRE_DB)]
puts [format "signal HPWL %.3f m, switched wire %.4e toggle-um, unmatched %.3f m" [expr {$total / 1e6}] $weighted [expr {$unmatched / 1e6}]]
foreach bin {0 1-99 100-999 1000+} {
  puts [format "  toggles %-8s %.3f m" $bin [expr {[dict get $bins $bin] / 1e6}]]
}
puts "sources with the most switched wire (toggle-um)"
set rows {}
dict for {group value} $groups { lappend rows [list $group $value] }
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 11] {
  puts [format "  %-44s %.3e" {*}$row]
}
if {$unmatched > 0.05 * $total} { error "more than 5% of the wire has no toggle count" }
