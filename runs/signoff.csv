name,figure,value
lex_engine,bench_power_from_ns,15584.5
lex_engine,bench_power_to_ns,20584.5
lex_engine,bench_rx_rate_pct,100
lex_engine,bench_tx_rate_pct,100
lex_engine,cell_area_um2,7994.37
lex_engine,core_area_um2,29804.8
lex_engine,die_area_um2,30576.5
lex_engine,die_aspect,1.6
lex_engine,excepted_endpoints,10866
lex_engine,exceptions,13
lex_engine,hold_slack_ns,0.002973
lex_engine,max_delays_ns,11
lex_engine,period_ns,1
lex_engine,power_mw,93.8523
lex_engine,setup_slack_ns,0.014463
lex_engine,synth_cells,50381
lex_engine,timed_endpoints,51535
lex_engine,wire_length_um,470461
lex_engine_1.2,bench_power_from_ns,15614.5
lex_engine_1.2,bench_power_to_ns,20614.5
lex_engine_1.2,bench_rx_rate_pct,100
lex_engine_1.2,bench_tx_rate_pct,100
lex_engine_1.2,cell_area_um2,7997.74
lex_engine_1.2,core_area_um2,29804.8
lex_engine_1.2,die_area_um2,30576.5
lex_engine_1.2,die_aspect,1.6
lex_engine_1.2,excepted_endpoints,10822
lex_engine_1.2,exceptions,13
lex_engine_1.2,hold_slack_ns,0.002973
lex_engine_1.2,max_delays_ns,11
lex_engine_1.2,period_ns,1
lex_engine_1.2,power_mw,93.8499
lex_engine_1.2,setup_slack_ns,0.014463
lex_engine_1.2,synth_cells,50402
lex_engine_1.2,timed_endpoints,51499
lex_engine_1.2,wire_length_um,470818
lex_engine_eco,bench_power_from_ns,15614.5
lex_engine_eco,bench_power_to_ns,20614.5
lex_engine_eco,bench_rx_rate_pct,100
lex_engine_eco,bench_tx_rate_pct,100
lex_engine_eco,cell_area_um2,7996.82
lex_engine_eco,core_area_um2,29804.8
lex_engine_eco,die_area_um2,30576.5
lex_engine_eco,die_aspect,1.6
lex_engine_eco,excepted_endpoints,10872
lex_engine_eco,exceptions,13
lex_engine_eco,hold_slack_ns,0.002973
lex_engine_eco,max_delays_ns,11
lex_engine_eco,period_ns,1
lex_engine_eco,power_mw,93.8496
lex_engine_eco,setup_slack_ns,0.014463
lex_engine_eco,synth_cells,50435
lex_engine_eco,timed_endpoints,51553
lex_engine_eco,wire_length_um,470910
