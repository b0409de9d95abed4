# Flow constraints: the functional SDC with the test pins left free, so that
# shift paths through SCD and the reset bypass are repaired as well
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
# With scan_mode free, each reset port also reaches its domain's registers
# through the synchronizer's bypass, and through their clear and preset arcs
# on to other registers and the ports. The bypass passes the reset ports in
# test mode alone, where both are held inactive, so no such path is used in
# any mode, and the flow leaves them out rather than repair them.
foreach sync {u_core_rst_sync u_axil_rst_sync} {
  lassign [dict get $reset_assertion_stages $sync] stage async_pins data_pins
  set cleared_outputs [get_pins -of_objects [get_cells -of_objects $async_pins] -filter "direction == output"]
  set_false_path -from [get_ports {rst_n axil_rst_n}] -through $cleared_outputs
}
