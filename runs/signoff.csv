name,figure,value
pjd,bench_block_cycles,64
pjd,cell_area_um2,3.66062e+06
pjd,core_area_um2,6.90797e+06
pjd,die_area_um2,6.94884e+06
pjd,excepted_endpoints,8
pjd,exceptions,5
pjd,hold_slack_ns,0.092384
pjd,max_delays_ns,8
pjd,period_ns,8
pjd,power_mw,148.758
pjd,setup_slack_ns,0.430039
pjd,synth_cells,191541
pjd,timed_endpoints,136867
pjd,wire_length_um,1.22961e+07
pjd_eco,bench_block_cycles,64
pjd_eco,cell_area_um2,3.66361e+06
pjd_eco,core_area_um2,6.90797e+06
pjd_eco,die_area_um2,6.94884e+06
pjd_eco,excepted_endpoints,8
pjd_eco,exceptions,5
pjd_eco,hold_slack_ns,0.076308
pjd_eco,max_delays_ns,8
pjd_eco,period_ns,8
pjd_eco,power_mw,146.711
pjd_eco,setup_slack_ns,0.348866
pjd_eco,synth_cells,189914
pjd_eco,timed_endpoints,136850
pjd_eco,wire_length_um,1.24392e+07
