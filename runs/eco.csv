round,period_ns,setup_wns_func_ss_ns,setup_tns_func_ss_ns,setup_wns_func_tt_ns,setup_tns_func_tt_ns,setup_wns_func_ff_ns,setup_tns_func_ff_ns,setup_wns_shift_ss_ns,setup_tns_shift_ss_ns,setup_wns_shift_tt_ns,setup_tns_shift_tt_ns,setup_wns_shift_ff_ns,setup_tns_shift_ff_ns,hold_wns_func_ss_ns,hold_wns_func_tt_ns,hold_wns_func_ff_ns,hold_wns_shift_ss_ns,hold_wns_shift_tt_ns,hold_wns_shift_ff_ns,slew_pins_ss,slew_pins_tt,slew_pins_ff,capacitance_pins_ss,capacitance_pins_tt,capacitance_pins_ff,touched_round,touched_all,touched_all_pct,eco_check,equiv,rtl,rtl_points_simulated,frozen,drc,drc_violations,lvs
1,12.0,-0.119,-0.198,0.708,0.0,1.045,0.0,15.854,0.0,17.175,0.0,17.555,0.0,0.203,0.064,0.034,0.295,0.063,0.038,0,0,0,0,0,0,79,79,0.13,pass,pass,pass,98,pass,pass,0,pass
2,12.0,-0.119,-0.119,0.708,0.0,1.045,0.0,15.854,0.0,17.175,0.0,17.555,0.0,0.203,0.069,0.034,0.295,0.068,0.038,0,0,0,0,0,0,15,91,0.15,pass,pass,pass,98,pass,pass,0,pass
