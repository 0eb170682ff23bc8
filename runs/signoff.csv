name,figure,value
lex_engine,bench_power_from_ns,14844.5
lex_engine,bench_power_to_ns,19844.5
lex_engine,bench_rx_rate_pct,100
lex_engine,bench_tx_rate_pct,100
lex_engine,cell_area_um2,7960.43
lex_engine,core_area_um2,29804.8
lex_engine,die_area_um2,30576.5
lex_engine,excepted_endpoints,10868
lex_engine,exceptions,13
lex_engine,hold_slack_ns,0.004859
lex_engine,max_delays_ns,11
lex_engine,period_ns,1
lex_engine,power_mw,93.4217
lex_engine,setup_slack_ns,-0.014406
lex_engine,synth_cells,50240
lex_engine,timed_endpoints,51531
lex_engine,wire_length_um,622508
