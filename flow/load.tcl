# Views for one OpenROAD session at one corner (default: the slow one)
set_thread_count $threads

if {![info exists corner]} { set corner ss_100C_1v60 }
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $corner_roles $corner]
