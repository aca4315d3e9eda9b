name,figure,value
nlc,bench_latency_cycles,22
nlc,bench_symbols_per_cycle,4
nlc,cell_area_um2,8037.43
nlc,core_area_um2,18895.1
nlc,die_area_um2,19530.8
nlc,excepted_endpoints,0
nlc,exceptions,2
nlc,hold_slack_ns,0.014331
nlc,period_ns,1
nlc,power_mw,78.645
nlc,setup_slack_ns,0.076844
nlc,synth_cells,43841
nlc,timed_endpoints,38436
nlc,wire_length_um,260393
nlc_1g2,bench_latency_cycles,22
nlc_1g2,bench_symbols_per_cycle,4
nlc_1g2,cell_area_um2,8030.91
nlc_1g2,core_area_um2,18895.1
nlc_1g2,die_area_um2,19530.8
nlc_1g2,excepted_endpoints,0
nlc_1g2,exceptions,2
nlc_1g2,hold_slack_ns,0.0123
nlc_1g2,period_ns,0.833
nlc_1g2,power_mw,90.3056
nlc_1g2,setup_slack_ns,0.037718
nlc_1g2,synth_cells,45051
nlc_1g2,timed_endpoints,38436
nlc_1g2,wire_length_um,256357
nlc_b,bench_latency_cycles,22
nlc_b,bench_symbols_per_cycle,4
nlc_b,cell_area_um2,7863.15
nlc_b,core_area_um2,18895.1
nlc_b,die_area_um2,19530.8
nlc_b,excepted_endpoints,0
nlc_b,exceptions,2
nlc_b,hold_slack_ns,0.012312
nlc_b,period_ns,1
nlc_b,power_mw,76.1804
nlc_b,setup_slack_ns,0.069911
nlc_b,synth_cells,42541
nlc_b,timed_endpoints,38512
nlc_b,wire_length_um,254784
nlc_b1,bench_latency_cycles,22
nlc_b1,bench_symbols_per_cycle,4
nlc_b1,cell_area_um2,7863.15
nlc_b1,core_area_um2,18895.1
nlc_b1,die_area_um2,19530.8
nlc_b1,excepted_endpoints,0
nlc_b1,exceptions,2
nlc_b1,hold_slack_ns,0.012312
nlc_b1,period_ns,1
nlc_b1,power_mw,76.1889
nlc_b1,setup_slack_ns,0.069911
nlc_b1,synth_cells,42750
nlc_b1,timed_endpoints,38516
nlc_b1,wire_length_um,255153
nlc_c,bench_latency_cycles,22
nlc_c,bench_symbols_per_cycle,4
nlc_c,cell_area_um2,7887.93
nlc_c,core_area_um2,15022.8
nlc_c,die_area_um2,15590.2
nlc_c,excepted_endpoints,0
nlc_c,exceptions,2
nlc_c,hold_slack_ns,0.012169
nlc_c,period_ns,1
nlc_c,power_mw,76.2223
nlc_c,setup_slack_ns,0.065568
nlc_c,synth_cells,42750
nlc_c,timed_endpoints,38512
nlc_c,wire_length_um,249995
nlc_d,bench_latency_cycles,22
nlc_d,bench_symbols_per_cycle,4
nlc_d,cell_area_um2,8162.54
nlc_d,core_area_um2,18895.1
nlc_d,die_area_um2,19530.8
nlc_d,excepted_endpoints,0
nlc_d,exceptions,2
nlc_d,hold_slack_ns,0.012337
nlc_d,period_ns,1
nlc_d,power_mw,76.5989
nlc_d,setup_slack_ns,0.0585
nlc_d,synth_cells,44611
nlc_d,timed_endpoints,39688
nlc_d,wire_length_um,275704
