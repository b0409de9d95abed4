# Views for a repair session with the slow and fast corners loaded together
set_thread_count $threads

set corners {ss_100C_1v60 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  read_liberty -corner $corner $sram_lib
}
set corner ss_100C_1v60
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) slow

# A derate cannot differ by corner in one session, so after each reading of
# the constraints the SRAMs take the slow late and the fast early derate,
# the wider of the two each way.
proc sram_derate_envelope {} {
  set srams [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
  set_timing_derate -early 0.6 -cell_delay $srams
  set_timing_derate -late 1.9 -cell_delay $srams
}
