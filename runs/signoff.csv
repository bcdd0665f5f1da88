name,figure,value
rob_bank,bench_banks_16cell_both_beats_pct,97.6
rob_bank,bench_banks_4cell_both_beats_pct,99.24
rob_bank,bench_beats_in_pct,99.89
rob_bank,bench_beats_out_pct,99.77
rob_bank,bench_both_beats_pct,99.66
rob_bank,bench_cycles,20000
rob_bank,bench_delivery_dropped_backlog_cycles,96
rob_bank,bench_delivery_one_cell_beats_in_pct,50
rob_bank,bench_delivery_one_cell_beats_pct,99
rob_bank,bench_delivery_one_cell_reads,51
rob_bank,bench_delivery_two_cell_beats_in_pct,99
rob_bank,bench_delivery_two_cell_beats_pct,100
rob_bank,bench_rate_one_qp_1k_pct,99.67
rob_bank,bench_rate_one_qp_4k_pct,99.98
rob_bank,bench_rate_one_qp_64b_pct,16.67
rob_bank,bench_rate_one_qp_64b_read_cycles,6
rob_bank,bench_rate_two_qp_256b_pct,94.87
rob_bank,cell_area_um2,2312.3
rob_bank,core_area_um2,15362.6
rob_bank,die_area_um2,15902.8
rob_bank,excepted_endpoints,0
rob_bank,exceptions,2
rob_bank,hold_slack_ns,0.006725
rob_bank,period_ns,1
rob_bank,power_mw,37.4628
rob_bank,setup_slack_ns,0.017136
rob_bank,synth_cells,9989
rob_bank,timed_endpoints,14678
rob_bank,wire_length_um,220037
rob_top,bench_banks_16cell_both_beats_pct,97.63
rob_top,bench_banks_4cell_both_beats_pct,99.84
rob_top,bench_beats_in_pct,100
rob_top,bench_beats_out_pct,99.91
rob_top,bench_both_beats_pct,99.91
rob_top,bench_cycles,20000
rob_top,bench_rate_one_qp_1k_pct,100
rob_top,bench_rate_one_qp_4k_pct,99.94
rob_top,bench_rate_one_qp_64b_pct,16.67
rob_top,bench_rate_two_qp_256b_pct,89.2
rob_top,cell_area_um2,12001.6
rob_top,core_area_um2,122217
rob_top,die_area_um2,122603
rob_top,excepted_endpoints,4
rob_top,exceptions,6
rob_top,hold_slack_ns,-0.002983
rob_top,max_delays_ns,0.5
rob_top,period_ns,1
rob_top,power_mw,234.959
rob_top,setup_slack_ns,0.002552
rob_top,synth_cells,69029
rob_top,timed_endpoints,62744
rob_top,wire_length_um,1.07771e+06
