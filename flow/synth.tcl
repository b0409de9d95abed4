# Synthesis: flat, mapped at the slow corner for a 12.0 ns design target
yosys -import

set build $::env(FLOW_BUILD)
set rtl_files $::env(RTL_FILES)
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script

# Cells that mapping must leave alone: no scan twin, or kept for later stages
set dont_use {}
foreach cell {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dlxt* sky130_fd_sc_hd__dlrt*} {
  lappend dont_use -dont_use $cell
}

read_liberty -lib $slow_lib
read_liberty -lib $sram_lib
read_slang -D SYNTHESIS --top weald_iov --keep-hierarchy {*}$rtl_files
hierarchy -check -top weald_iov

# The RTL's own kit cells (SRAM pin drivers, clock gates) stay as written
setattr -set keep 1 t:sky130_*

synth -flatten -top weald_iov -noabc
opt_clean -purge

# Registers take the names of the signals they drive
splitnets
yosys rename -wire {t:$_*DFF*}

# weald_iov_lp only: registers whose load enable is rarely true get a clock
# gate in place of their enable, the same sdlclkp as weald_clock_gate with
# its test enable on scan_en. SYNTH_CLOCK_GATES names the file that lists
# them; the released revisions leave it unset and run none of this.
if {[info exists ::env(SYNTH_CLOCK_GATES)] && $::env(SYNTH_CLOCK_GATES) ne ""} {
  set patterns {}
  set list_file [open $::env(SYNTH_CLOCK_GATES)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend patterns "c:[lindex $line 0]"
  }
  close $list_file
  if {[llength $patterns] == 0} { error "SYNTH_CLOCK_GATES: no register named in $::env(SYNTH_CLOCK_GATES)" }
  # clockgate takes every register with an enable in the module, so the
  # others first get their enable as a multiplexer, as mapping gives them
  # anyway (the kit's enable flops are not used).
  set others [concat * $patterns [lrepeat [expr {[llength $patterns] - 1}] %u] %d]
  dffunmap -ce-only {*}$others
  select -set kept_gates t:sky130_fd_sc_hd__sdlclkp_4
  clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
  select -write $build/reports/synth_clock_gates.txt t:sky130_fd_sc_hd__sdlclkp_4 @kept_gates %d
  set gate_file [open $build/reports/synth_clock_gates.txt]
  set new_gates [split [string trim [read $gate_file]] "\n"]
  close $gate_file
  if {[llength $new_gates] == 0} { error "SYNTH_CLOCK_GATES: clockgate made no gate" }
  yosys cd weald_iov
  set index 0
  foreach gate $new_gates {
    set cell [lindex [split $gate /] end]
    connect -port $cell SCE scan_en
    yosys rename $cell "\\u_synth_clock_gate_$index"
    incr index
  }
  yosys cd
  puts "SYNTH_CLOCK_GATES: $index clock gates, test enable on scan_en"
}

dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# ABC's area script maps for delay; -D is the ECO period in ps
abc -script $abc_script -liberty $slow_lib {*}$dont_use -D 12000
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
