# Flow constraints: the functional SDC with the test pins left free, so that
# shift paths through SCD and the reset bypass are repaired as well
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
