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
