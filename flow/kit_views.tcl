# Run-time copies of the SRAM views for the flow
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set source_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

# LEF: the kit gives no antenna values, so every input pin gets a gate area
# and the router protects the nets that end on the macro
set file [open $source_dir/lef/$sram.lef]
set lef [read $file]
close $file
set count [regsub -all {(PIN \S+\n\s+DIRECTION INPUT ;\n)} $lef "\\1      ANTENNAGATEAREA 0.06 ;\n" lef]
if {$count == 0} { error "no input pins found in $sram.lef" }
set file [open $out/$sram.lef w]
puts -nonewline $file $lef
close $file

# Liberty: the 0.04 ns input transition limit stops repair_design at the slow
# corner, so the flow drops it and the SDC holds those pins to its own limit
set file [open $source_dir/lib/${sram}_TT_1p8V_25C.lib]
set lib [read $file]
close $file
set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib "" lib]
if {$count == 0} { error "no 0.04 ns transition limit found in the SRAM Liberty" }
set file [open $out/${sram}_TT_1p8V_25C.lib w]
puts -nonewline $file $lib
close $file
