round,period_ns,setup_wns_func_ss_ns,setup_tns_func_ss_ns,setup_wns_func_tt_ns,setup_tns_func_tt_ns,setup_wns_func_ff_ns,setup_tns_func_ff_ns,setup_wns_shift_ss_ns,setup_tns_shift_ss_ns,setup_wns_shift_tt_ns,setup_tns_shift_tt_ns,setup_wns_shift_ff_ns,setup_tns_shift_ff_ns,hold_wns_func_ss_ns,hold_wns_func_tt_ns,hold_wns_func_ff_ns,hold_wns_shift_ss_ns,hold_wns_shift_tt_ns,hold_wns_shift_ff_ns,slew_pins_ss,slew_pins_tt,slew_pins_ff,capacitance_pins_ss,capacitance_pins_tt,capacitance_pins_ff,touched_round,touched_all,touched_all_pct,eco_check,equiv,rtl,rtl_points_simulated,frozen,drc,drc_violations,lvs
1,12.0,0.066,0.0,0.791,0.0,1.097,0.0,17.121,0.0,17.886,0.0,17.998,0.0,0.334,0.091,0.041,0.197,0.089,0.04,0,0,0,0,0,0,17,17,0.03,pass,pass,pass,98,pass,pass,0,pass
