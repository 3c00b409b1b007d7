name,figure,value
genk_ae,bench_analysis_cycles,1024
genk_ae,bench_latency_cycles,777
genk_ae,bench_round_cycles,8192
genk_ae,cell_area_um2,6940.6
genk_ae,core_area_um2,25340.9
genk_ae,die_area_um2,26074.9
genk_ae,excepted_endpoints,344
genk_ae,exceptions,14
genk_ae,hold_slack_ns,0.008495
genk_ae,max_delays_ns,0.903
genk_ae,period_ns,0.903
genk_ae,power_mw,63.0977
genk_ae,setup_slack_ns,0.042522
genk_ae,synth_cells,35488
genk_ae,timed_endpoints,37804
genk_ae,wire_length_um,412970
genk_ae_112g,bench_analysis_cycles,1024
genk_ae_112g,bench_latency_cycles,777
genk_ae_112g,bench_round_cycles,8192
genk_ae_112g,cell_area_um2,7020.36
genk_ae_112g,core_area_um2,25340.9
genk_ae_112g,die_area_um2,26074.9
genk_ae_112g,excepted_endpoints,344
genk_ae_112g,exceptions,14
genk_ae_112g,hold_slack_ns,0.008159
genk_ae_112g,max_delays_ns,0.857
genk_ae_112g,period_ns,0.857
genk_ae_112g,power_mw,66.1612
genk_ae_112g,setup_slack_ns,0.034523
genk_ae_112g,synth_cells,35918
genk_ae_112g,timed_endpoints,37840
genk_ae_112g,wire_length_um,415929
genk_ae_112g_compact,bench_analysis_cycles,1024
genk_ae_112g_compact,bench_latency_cycles,777
genk_ae_112g_compact,bench_round_cycles,8192
genk_ae_112g_compact,cell_area_um2,7056.14
genk_ae_112g_compact,cell_power_mw,17.632
genk_ae_112g_compact,core_area_um2,22747.9
genk_ae_112g_compact,die_area_um2,23444.8
genk_ae_112g_compact,excepted_endpoints,344
genk_ae_112g_compact,exceptions,14
genk_ae_112g_compact,hold_slack_ns,0.012279
genk_ae_112g_compact,max_delays_ns,0.857
genk_ae_112g_compact,period_ns,0.857
genk_ae_112g_compact,power_mw,39.2642
genk_ae_112g_compact,setup_slack_ns,0.033039
genk_ae_112g_compact,synth_cells,36121
genk_ae_112g_compact,timed_endpoints,38116
genk_ae_112g_compact,wire_length_um,403888
genk_ae_112g_pause,bench_analysis_cycles,1024
genk_ae_112g_pause,bench_latency_cycles,777
genk_ae_112g_pause,bench_round_cycles,8192
genk_ae_112g_pause,cell_area_um2,7119.69
genk_ae_112g_pause,core_area_um2,25340.9
genk_ae_112g_pause,die_area_um2,26074.9
genk_ae_112g_pause,excepted_endpoints,344
genk_ae_112g_pause,exceptions,14
genk_ae_112g_pause,hold_slack_ns,0.007511
genk_ae_112g_pause,max_delays_ns,0.857
genk_ae_112g_pause,period_ns,0.857
genk_ae_112g_pause,power_mw,66.4035
genk_ae_112g_pause,setup_slack_ns,0.036669
genk_ae_112g_pause,synth_cells,35628
genk_ae_112g_pause,timed_endpoints,38100
genk_ae_112g_pause,wire_length_um,421229
genk_ae_112g_power,bench_analysis_cycles,1024
genk_ae_112g_power,bench_latency_cycles,777
genk_ae_112g_power,bench_round_cycles,8192
genk_ae_112g_power,cell_area_um2,7064.35
genk_ae_112g_power,cell_power_mw,17.8257
genk_ae_112g_power,core_area_um2,25340.9
genk_ae_112g_power,die_area_um2,26074.9
genk_ae_112g_power,excepted_endpoints,344
genk_ae_112g_power,exceptions,14
genk_ae_112g_power,hold_slack_ns,0.010883
genk_ae_112g_power,max_delays_ns,0.857
genk_ae_112g_power,period_ns,0.857
genk_ae_112g_power,power_mw,39.4605
genk_ae_112g_power,setup_slack_ns,0.040721
genk_ae_112g_power,synth_cells,36121
genk_ae_112g_power,timed_endpoints,38116
genk_ae_112g_power,wire_length_um,408249
genk_ae_112g_spare,bench_analysis_cycles,1024
genk_ae_112g_spare,bench_latency_cycles,777
genk_ae_112g_spare,bench_round_cycles,8192
genk_ae_112g_spare,cell_area_um2,7119.69
genk_ae_112g_spare,core_area_um2,25340.9
genk_ae_112g_spare,die_area_um2,26074.9
genk_ae_112g_spare,excepted_endpoints,344
genk_ae_112g_spare,exceptions,14
genk_ae_112g_spare,hold_slack_ns,0.006615
genk_ae_112g_spare,max_delays_ns,0.857
genk_ae_112g_spare,period_ns,0.857
genk_ae_112g_spare,power_mw,66.4014
genk_ae_112g_spare,setup_slack_ns,0.036669
genk_ae_112g_spare,synth_cells,35918
genk_ae_112g_spare,timed_endpoints,38092
genk_ae_112g_spare,wire_length_um,420653
genk_ae_saturated,bench_analysis_cycles,1024
genk_ae_saturated,bench_latency_cycles,777
genk_ae_saturated,bench_round_cycles,8192
genk_ae_saturated,cell_area_um2,6949.47
genk_ae_saturated,core_area_um2,25340.9
genk_ae_saturated,die_area_um2,26074.9
genk_ae_saturated,excepted_endpoints,344
genk_ae_saturated,exceptions,14
genk_ae_saturated,hold_slack_ns,0.008436
genk_ae_saturated,max_delays_ns,0.903
genk_ae_saturated,period_ns,0.903
genk_ae_saturated,power_mw,63.1088
genk_ae_saturated,setup_slack_ns,0.042602
genk_ae_saturated,synth_cells,35592
genk_ae_saturated,timed_endpoints,37840
genk_ae_saturated,wire_length_um,413497
