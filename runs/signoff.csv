name,figure,value
chennai_ofdm,bench_symbol_cycles,54351
chennai_ofdm,cell_area_um2,9085.73
chennai_ofdm,core_area_um2,64099.7
chennai_ofdm,die_area_um2,66315
chennai_ofdm,excepted_endpoints,43482
chennai_ofdm,exceptions,48
chennai_ofdm,hold_slack_ns,0.001128
chennai_ofdm,max_delays_ns,18.5
chennai_ofdm,period_ns,0.953674
chennai_ofdm,power_mw,127.016
chennai_ofdm,setup_slack_ns,0.029331
chennai_ofdm,synth_cells,50974
chennai_ofdm,timed_endpoints,88172
chennai_ofdm,wire_length_um,617086
chennai_ofdm_eco,bench_symbol_cycles,54351
chennai_ofdm_eco,cell_area_um2,9119.53
chennai_ofdm_eco,core_area_um2,64099.7
chennai_ofdm_eco,die_area_um2,66315
chennai_ofdm_eco,excepted_endpoints,43548
chennai_ofdm_eco,exceptions,48
chennai_ofdm_eco,hold_slack_ns,0.003574
chennai_ofdm_eco,max_delays_ns,18.5
chennai_ofdm_eco,period_ns,0.953674
chennai_ofdm_eco,power_mw,127.055
chennai_ofdm_eco,setup_slack_ns,0.029331
chennai_ofdm_eco,synth_cells,51481
chennai_ofdm_eco,timed_endpoints,88277
chennai_ofdm_eco,wire_length_um,620994
chennai_ofdm_eco_repair,bench_symbol_cycles,54351
chennai_ofdm_eco_repair,cell_area_um2,9195.33
chennai_ofdm_eco_repair,core_area_um2,64099.7
chennai_ofdm_eco_repair,die_area_um2,66315
chennai_ofdm_eco_repair,excepted_endpoints,43572
chennai_ofdm_eco_repair,exceptions,48
chennai_ofdm_eco_repair,hold_slack_ns,0.003384
chennai_ofdm_eco_repair,max_delays_ns,18.5
chennai_ofdm_eco_repair,period_ns,0.953674
chennai_ofdm_eco_repair,power_mw,127.093
chennai_ofdm_eco_repair,setup_slack_ns,0.02933
chennai_ofdm_eco_repair,synth_cells,51754
chennai_ofdm_eco_repair,timed_endpoints,88305
chennai_ofdm_eco_repair,wire_length_um,630257
