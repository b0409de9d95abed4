# Constraints of the derivative's flow: those it is signed off with, and a
# hold margin of its own on scan_in
read_sdc $func_sdc
read_sdc constraints/weald_iov_eco_func.sdc

# scan_in setup is not timed in func mode, so hold repair can give its paths
# 0.1 ns more than the rest: the released revisions met hold there at ff by
# 35 to 45 ps only.
set_input_delay {*}[at_mean_arrival clk] -min -0.1 [get_ports {scan_in[*]}]
