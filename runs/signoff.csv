name,figure,value
toliman_fec,bench_data_share_pct,94.1
toliman_fec,bench_decode_latency_cycles,12
toliman_fec,bench_decode_mcw_per_s,528.1
toliman_fec,bench_idle_end_ns,3545.22
toliman_fec,bench_idle_start_ns,645.056
toliman_fec,cell_area_um2,10984.4
toliman_fec,cell_power_mw,33.9863
toliman_fec,core_area_um2,45062
toliman_fec,die_area_um2,47775.7
toliman_fec,excepted_endpoints,1345
toliman_fec,exceptions,17
toliman_fec,hold_slack_ns,0.010487
toliman_fec,max_delays_ns,0.941
toliman_fec,period_ns,0.941
toliman_fec,power_mw,123.141
toliman_fec,setup_slack_ns,0.053862
toliman_fec,synth_cells,48140
toliman_fec,timed_endpoints,60663
toliman_fec,wire_length_um,727910
