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
