name,figure,value
weald_iov,bench_latency_cycles,8
weald_iov,bench_release_beat_rate_pct,100
weald_iov,cell_area_um2,584775
weald_iov,core_area_um2,6.19794e+06
weald_iov,die_area_um2,6.32079e+06
weald_iov,excepted_endpoints,1783
weald_iov,exceptions,11
weald_iov,hold_slack_ns,0.032758
weald_iov,max_delays_ns,5
weald_iov,period_ns,12.5
weald_iov,power_mw,158.975
weald_iov,setup_slack_ns,0.110605
weald_iov,synth_cells,39097
weald_iov,timed_endpoints,33909
weald_iov,wire_length_um,3.61666e+06
weald_iov_eco,bench_latency_cycles,8
weald_iov_eco,bench_release_beat_rate_pct,100
weald_iov_eco,cell_area_um2,585440
weald_iov_eco,core_area_um2,6.19794e+06
weald_iov_eco,die_area_um2,6.32079e+06
weald_iov_eco,excepted_endpoints,1799
weald_iov_eco,exceptions,13
weald_iov_eco,hold_slack_ns,0.034374
weald_iov_eco,max_delays_ns,5
weald_iov_eco,period_ns,12
weald_iov_eco,power_mw,163.644
weald_iov_eco,setup_slack_ns,-0.118918
weald_iov_eco,synth_cells,39097
weald_iov_eco,timed_endpoints,33893
weald_iov_eco,wire_length_um,3.61843e+06
weald_iov_lp,bench_latency_cycles,8
weald_iov_lp,bench_release_beat_rate_pct,100
weald_iov_lp,cell_area_um2,513295
weald_iov_lp,core_area_um2,6.19794e+06
weald_iov_lp,die_area_um2,6.32079e+06
weald_iov_lp,excepted_endpoints,24
weald_iov_lp,exceptions,10
weald_iov_lp,hold_slack_ns,0.047883
weald_iov_lp,max_delays_ns,5
weald_iov_lp,period_ns,12
weald_iov_lp,power_mw,144.423
weald_iov_lp,setup_slack_ns,0.282585
weald_iov_lp,synth_cells,36489
weald_iov_lp,timed_endpoints,33932
weald_iov_lp,wire_length_um,3.40766e+06
