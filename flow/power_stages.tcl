# Instance names of each stage database, to date every repeater by its stage
set out $::env(POWER_OUT)
set order [open $out/order.txt w]

foreach database $::env(POWER_STAGE_DBS) {
  set stage [file rootname [file tail $database]]
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set names [open $out/$stage.txt w]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    puts $names [string map {\\ {}} [$inst getName]]
  }
  close $names
  odb::dbDatabase_destroy $db
  puts $order $stage
  puts "stage $stage"
}
close $order
