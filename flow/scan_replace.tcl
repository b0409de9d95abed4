# Scan: every rising-edge flop becomes its scan twin
source flow/config.tcl
source flow/load.tcl
read_db $build/5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Each sky130 flop sky130_fd_sc_hd__dfXXX has a twin sdfXXX with the same
# pins plus SCD and SCE. Falling-edge flops (CLK_N) stay out of the chains.
# The new cell takes the old one's name, so registers keep their names.
# SCE and SCD stay open until the chains are stitched after global
# placement, so that test-only nets do not pull flops toward the scan pins.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> base]} continue
  if {[$master findMTerm CLK] eq "NULL"} {
    lappend skipped [$inst getName]
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} { error "no scan twin for [$master getName] ([$inst getName])" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan: $swapped flops replaced, [llength $skipped] left out"
foreach name $skipped { puts "scan: left out $name (falling edge)" }

global_connect
write_db $build/6_scan.odb
