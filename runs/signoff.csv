name,figure,value
naivasha_qff,bench_branch_interval_cycles,16
naivasha_qff,bench_branch_latency_cycles,5
naivasha_qff,bench_stream_duty_pct,100
naivasha_qff,cell_area_um2,1.12484e+06
naivasha_qff,core_area_um2,3.70451e+06
naivasha_qff,die_area_um2,3.7901e+06
naivasha_qff,excepted_endpoints,3512
naivasha_qff,exceptions,16
naivasha_qff,hold_slack_ns,0.067194
naivasha_qff,max_delays_ns,7
naivasha_qff,period_ns,7
naivasha_qff,power_mw,92.3474
naivasha_qff,setup_slack_ns,0.186011
naivasha_qff,synth_cells,36859
naivasha_qff,timed_endpoints,45940
naivasha_qff,wire_length_um,4.69564e+06
naivasha_qff_ch8,bench_branch_interval_cycles,16
naivasha_qff_ch8,bench_branch_latency_cycles,5
naivasha_qff_ch8,bench_stream_duty_pct,100
naivasha_qff_ch8,cell_area_um2,1.2873e+06
naivasha_qff_ch8,core_area_um2,4.10307e+06
naivasha_qff_ch8,die_area_um2,4.19311e+06
naivasha_qff_ch8,excepted_endpoints,3874
naivasha_qff_ch8,exceptions,16
naivasha_qff_ch8,hold_slack_ns,0.059588
naivasha_qff_ch8,max_delays_ns,7
naivasha_qff_ch8,period_ns,7
naivasha_qff_ch8,power_mw,103.902
naivasha_qff_ch8,setup_slack_ns,0.016714
naivasha_qff_ch8,synth_cells,41141
naivasha_qff_ch8,timed_endpoints,51531
naivasha_qff_ch8,wire_length_um,5.76912e+06
naivasha_qff_ch8_eco,bench_branch_interval_cycles,16
naivasha_qff_ch8_eco,bench_branch_latency_cycles,5
naivasha_qff_ch8_eco,bench_stream_duty_pct,100
naivasha_qff_ch8_eco,cell_area_um2,1.28905e+06
naivasha_qff_ch8_eco,core_area_um2,4.09053e+06
naivasha_qff_ch8_eco,die_area_um2,4.18046e+06
naivasha_qff_ch8_eco,eco_touched_pct,1.18296
naivasha_qff_ch8_eco,excepted_endpoints,3758
naivasha_qff_ch8_eco,exceptions,16
naivasha_qff_ch8_eco,hold_slack_ns,0.042475
naivasha_qff_ch8_eco,max_delays_ns,7
naivasha_qff_ch8_eco,period_ns,7
naivasha_qff_ch8_eco,power_mw,103.07
naivasha_qff_ch8_eco,setup_slack_ns,0.134682
naivasha_qff_ch8_eco,synth_cells,41469
naivasha_qff_ch8_eco,timed_endpoints,50936
naivasha_qff_ch8_eco,wire_length_um,5.69578e+06
naivasha_qff_eco,bench_branch_interval_cycles,16
naivasha_qff_eco,bench_branch_latency_cycles,5
naivasha_qff_eco,bench_stream_duty_pct,100
naivasha_qff_eco,cell_area_um2,1.13213e+06
naivasha_qff_eco,core_area_um2,3.70451e+06
naivasha_qff_eco,die_area_um2,3.7901e+06
naivasha_qff_eco,eco_touched_pct,1.04494
naivasha_qff_eco,excepted_endpoints,3424
naivasha_qff_eco,exceptions,16
naivasha_qff_eco,hold_slack_ns,0.060975
naivasha_qff_eco,max_delays_ns,7
naivasha_qff_eco,period_ns,7
naivasha_qff_eco,power_mw,92.3916
naivasha_qff_eco,setup_slack_ns,0.150782
naivasha_qff_eco,synth_cells,36859
naivasha_qff_eco,timed_endpoints,45419
naivasha_qff_eco,wire_length_um,4.70992e+06
