name,figure,value
htf_part,bench_bist_cycles,5254
htf_part,bench_seed_cycles,113
htf_part,bench_seed_interval_cycles,54
htf_part,bench_vote_rate_pct,100
htf_part,bench_wide_region_seed_cycles,118
htf_part,bench_workload_hit_rate_pct,46
htf_part,cell_area_um2,271937
htf_part,core_area_um2,843914
htf_part,die_area_um2,860298
htf_part,excepted_endpoints,0
htf_part,exceptions,3
htf_part,hold_slack_ns,0.146424
htf_part,period_ns,8
htf_part,power_mw,15.8252
htf_part,setup_slack_ns,0.403166
htf_part,synth_cells,13831
htf_part,timed_endpoints,21699
htf_part,wire_length_um,785861
naivasha_htf,bench_bist_cycles,5254
naivasha_htf,bench_seed_cycles,113
naivasha_htf,bench_seed_interval_cycles,54
naivasha_htf,bench_vote_rate_pct,100
naivasha_htf,bench_wide_region_seed_cycles,118
naivasha_htf,bench_workload_hit_rate_pct,46
naivasha_htf,cell_area_um2,1.36668e+06
naivasha_htf,core_area_um2,6.39491e+06
naivasha_htf,die_area_um2,6.6248e+06
naivasha_htf,excepted_endpoints,504
naivasha_htf,exceptions,13
naivasha_htf,hold_slack_ns,0.083339
naivasha_htf,max_delays_ns,8
naivasha_htf,multicycles,3
naivasha_htf,period_ns,8
naivasha_htf,power_mw,96.9163
naivasha_htf,setup_slack_ns,0.24005
naivasha_htf,synth_cells,64103
naivasha_htf,timed_endpoints,97870
naivasha_htf,wire_length_um,5.80073e+06
naivasha_htf_eco1,bench_bist_cycles,5254
naivasha_htf_eco1,bench_seed_cycles,113
naivasha_htf_eco1,bench_seed_interval_cycles,54
naivasha_htf_eco1,bench_vote_rate_pct,100
naivasha_htf_eco1,bench_wide_region_seed_cycles,118
naivasha_htf_eco1,bench_workload_hit_rate_pct,46
naivasha_htf_eco1,cell_area_um2,1.29415e+06
naivasha_htf_eco1,core_area_um2,6.39491e+06
naivasha_htf_eco1,die_area_um2,6.6248e+06
naivasha_htf_eco1,excepted_endpoints,500
naivasha_htf_eco1,exceptions,13
naivasha_htf_eco1,hold_slack_ns,0.097889
naivasha_htf_eco1,max_delays_ns,8
naivasha_htf_eco1,multicycles,3
naivasha_htf_eco1,period_ns,8.695
naivasha_htf_eco1,power_mw,90.1992
naivasha_htf_eco1,setup_slack_ns,0.260282
naivasha_htf_eco1,synth_cells,60040
naivasha_htf_eco1,timed_endpoints,94773
naivasha_htf_eco1,wire_length_um,5.58268e+06
