# Scan chain view of a routed revision, traced from its database
set database $::env(SCAN_VIEW_DB)
set revision $::env(SCAN_VIEW_REVISION)
set chain_report $::env(SCAN_VIEW_REPORT)
set view $::env(SCAN_VIEW_OUT)
set chain_count 8
set divider_gate u_axil_clk_gate.u_gate
set faults 0

proc fail {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

foreach file [list $database $chain_report] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL $file is missing or empty"
    puts "scan view: FAIL"
    exit 1
  }
}
file delete -force $view
read_db $database
set block [ord::get_db_block]

# Cell classes
# Repair and the closing round put buffers and delay cells on the shift
# path, and the clock tree uses inverters, so both are followed with their
# polarity.
proc cell_role {master} {
  set name [$master getName]
  if {[regexp {__sdf[a-z]+_} $name]} { return flop }
  if {[regexp {__(sdlclkp|dlclkp)_} $name]} { return gate }
  if {[regexp {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]+|dlymetal6s[0-9]+s|clkdlybuf4s[0-9]+)_} $name]} { return buffer }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $name]} { return inverter }
  return other
}

proc single_output {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

proc single_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Scan loads of a net: SCD pins and scan_out ports, past buffers and
# inverters, each as {kind object inversion}
proc scan_loads {net inversion} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set role [cell_role [$inst getMaster]]
    if {$role eq "flop" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst $inversion]
    } elseif {$role in {buffer inverter}} {
      set output [single_output $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      lappend found {*}[scan_loads [$output getNet] [expr {$inversion ^ ($role eq "inverter")}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend found [list port $bterm $inversion] }
  }
  return $found
}

# Source of a pin's net, back through buffers and inverters to a port or a
# clock gate: {kind name inversion}
proc source_of {iterm} {
  set net [$iterm getNet]
  set inversion 0
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} { return [list none "" $inversion] }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
      return [list port [[lindex $bterms 0] getName] $inversion]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list none [$net getName] $inversion] }
    set inst [$driver getInst]
    set role [cell_role [$inst getMaster]]
    if {$role eq "gate"} { return [list gate [$inst getName] $inversion] }
    if {$role ni {buffer inverter}} { return [list cell [$inst getName] $inversion] }
    set input [single_input $inst]
    if {$input eq ""} { return [list cell [$inst getName] $inversion] }
    set inversion [expr {$inversion ^ ($role eq "inverter")}]
    set net [$input getNet]
  }
  return [list loop [$net getName] $inversion]
}

# Clock of a flop: root port, first gate above it, edge, and whether the
# divider's gate is on the way
proc clock_of {inst} {
  global divider_gate
  set nearest -
  set domain ""
  set inversion 0
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [source_of $pin] kind name step
    set inversion [expr {$inversion ^ $step}]
    if {$kind eq "port"} {
      if {$domain eq ""} { set domain $name }
      return [list $domain [expr {$inversion ? "fall" : "rise"}] $nearest]
    }
    if {$kind ne "gate"} { return [list "" "" "$kind $name"] }
    if {$nearest eq "-"} { set nearest $name }
    if {$name eq $divider_gate && $domain eq ""} { set domain axil_clk }
    set pin [[[ord::get_db_block] findInst $name] findITerm CLK]
  }
  return [list "" "" "gates nested too deep"]
}

# Scan flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[cell_role [$inst getMaster]] eq "flop"} { dict set scan_flops [$inst getName] $inst }
}
puts "scan flops: [dict size $scan_flops]"
if {[dict size $scan_flops] == 0} { fail "no scan flop in $database" }

# Chains from scan_in to scan_out
set on_chain [dict create]
set chains [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set head [$block findBTerm scan_in\[$k\]]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    fail "chain $k: no net on scan_in\[$k\]"
    continue
  }
  set net [$head getNet]
  set inversion 0
  set entries {}
  set end ""
  set previous scan_in\[$k\]
  while {1} {
    set loads [scan_loads $net $inversion]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      set names [lmap load $loads {[lindex $load 1] getName}]
      fail "chain $k: after $previous the shift path reaches [llength $loads] scan loads ([join $names {, }]), not one"
      break
    }
    if {[llength $ports]} {
      lassign [lindex $ports 0] kind port inversion
      set end [$port getName]
      break
    }
    lassign [lindex $flops 0] kind inst inversion
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $k: $name is reached a second time, after $previous (first on chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $k
    lassign [source_of [$inst findITerm SCE]] kind source
    if {$kind ne "port" || $source ne "scan_en"} {
      fail "chain $k: SCE of $name comes from $kind $source, not from scan_en"
    }
    lassign [clock_of $inst] domain edge gate
    if {$domain eq ""} { fail "chain $k: clock of $name does not reach a clock port ($gate)" }
    lappend entries [list $name [[$inst getMaster] getName] $domain $edge $gate $inversion]
    set previous $name
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $k: Q of $name is not connected"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$k\]"} { fail "chain $k: closes on $end, not on scan_out\[$k\]" }
  dict set chains $k [list $end $inversion $entries]
  puts "chain $k: [llength $entries] flops from scan_in\[$k\] to [expr {$end eq "" ? "nowhere" : $end}]"
}

# Scan flops on no chain
set missing [lsort [lmap name [dict keys $scan_flops] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]]
if {[llength $missing]} {
  fail "[llength $missing] of [dict size $scan_flops] scan flops are on no chain, first [join [lrange $missing 0 4] {, }]"
}

# Stitching report
set reported [dict create]
set ends [dict create]
set current ""
set file [open $chain_report]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) } $line -> current scan_in scan_out length]} {
    dict set reported $current {}
    dict set ends $current [list $scan_in $scan_out $length]
  } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
    dict lappend reported $current $name
  } elseif {[string trim $line] ne ""} {
    fail "line not understood in $chain_report: $line"
  }
}
close $file

# Traced order against the report, chain by chain
for {set k 0} {$k < $chain_count} {incr k} {
  if {![dict exists $reported $k]} {
    fail "chain $k is not in $chain_report"
    continue
  }
  lassign [dict get $ends $k] scan_in scan_out length
  set expected [dict get $reported $k]
  if {$length != [llength $expected]} { fail "chain $k: $chain_report gives $length flops and lists [llength $expected]" }
  if {$scan_in ne "scan_in\[$k\]" || $scan_out ne "scan_out\[$k\]"} { fail "chain $k: $chain_report gives ends $scan_in and $scan_out" }
  if {![dict exists $chains $k]} continue
  set traced [lmap entry [lindex [dict get $chains $k] 2] {lindex $entry 0}]
  set differences 0
  set count [expr {max([llength $traced], [llength $expected])}]
  for {set position 0} {$position < $count} {incr position} {
    set got [lindex $traced $position]
    set want [lindex $expected $position]
    if {$got eq $want} continue
    incr differences
    if {$differences <= 5} {
      fail "chain $k position [expr {$position + 1}]: traced [expr {$got eq "" ? "nothing" : $got}], report [expr {$want eq "" ? "nothing" : $want}]"
    }
  }
  if {$differences > 5} { fail "chain $k: [expr {$differences - 5}] more positions differ" }
  if {$differences == 0} { puts "chain $k: order equals $chain_report" }
}
if {[dict size $reported] != $chain_count} { fail "$chain_report lists [dict size $reported] chains, not $chain_count" }

if {$faults} {
  puts "scan view: FAIL, $faults faults, no view written"
  exit 1
}

# View
# Positions count from scan_in, so after a full load position 1 holds
# the bit shifted in last. Inversion is the parity from scan_in to the flop's SCD pin.
set sum [lindex [exec sha256sum $database] 0]
set script [info script]
set out [open $view.new w]
puts $out "# $revision scan chains from $database (sha256 $sum), written by $script"
puts $out "# position instance cell clock edge gate inversion"
dict for {k chain} $chains {
  lassign $chain end inversion entries
  puts $out "chain $k scan_in\[$k\] $end [llength $entries] flops scan_out inversion $inversion"
  set position 0
  foreach entry $entries {
    incr position
    puts $out "  $position [join $entry { }]"
  }
}
close $out
file rename -force $view.new $view
puts "scan view: PASS, [dict size $on_chain] flops on $chain_count chains, written to $view"
