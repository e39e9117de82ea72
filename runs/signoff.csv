name,figure,value
toliman_fec,bench_data_share_pct,94.1
toliman_fec,bench_decode_latency_cycles,12
toliman_fec,bench_decode_mcw_per_s,528.1
toliman_fec,bench_idle_end_ns,3545.22
toliman_fec,bench_idle_start_ns,645.056
toliman_fec,cell_area_um2,10861.2
toliman_fec,cell_power_mw,33.6403
toliman_fec,core_area_um2,45062
toliman_fec,die_area_um2,47775.7
toliman_fec,excepted_endpoints,1345
toliman_fec,exceptions,17
toliman_fec,hold_slack_ns,0.010175
toliman_fec,max_delays_ns,1.774
toliman_fec,period_ns,0.941
toliman_fec,power_mw,122.798
toliman_fec,setup_slack_ns,0.094132
toliman_fec,synth_cells,49182
toliman_fec,timed_endpoints,60711
toliman_fec,wire_length_um,709312
toliman_fec_1200mhz,bench_data_share_pct,94.1
toliman_fec_1200mhz,bench_decode_latency_cycles,12
toliman_fec_1200mhz,bench_decode_mcw_per_s,596.6
toliman_fec_1200mhz,bench_idle_end_ns,3142.49
toliman_fec_1200mhz,bench_idle_start_ns,571.022
toliman_fec_1200mhz,cell_area_um2,10861.2
toliman_fec_1200mhz,cell_power_mw,37.9905
toliman_fec_1200mhz,core_area_um2,45062
toliman_fec_1200mhz,die_area_um2,47775.7
toliman_fec_1200mhz,excepted_endpoints,1345
toliman_fec_1200mhz,exceptions,17
toliman_fec_1200mhz,hold_slack_ns,0.010175
toliman_fec_1200mhz,max_delays_ns,0.833
toliman_fec_1200mhz,period_ns,0.833
toliman_fec_1200mhz,power_mw,130.762
toliman_fec_1200mhz,setup_slack_ns,0.040132
toliman_fec_1200mhz,synth_cells,49182
toliman_fec_1200mhz,timed_endpoints,60711
toliman_fec_1200mhz,wire_length_um,709312
