name,figure,value
demod,bench_cycles_per_symbol,8
demod,cell_area_um2,1.37606e+06
demod,core_area_um2,3.39428e+06
demod,die_area_um2,3.47476e+06
demod,excepted_endpoints,4681
demod,exceptions,12
demod,hold_slack_ns,0.05399
demod,max_delays_ns,47.407
demod,period_ns,7.407
demod,power_mw,114.243
demod,setup_slack_ns,0.066853
demod,synth_cells,87888
demod,timed_endpoints,34356
demod,wire_length_um,5.38429e+06
