name,figure,value
demod,bench_cycles_per_symbol,8
demod,cell_area_um2,1.41293e+06
demod,core_area_um2,3.39428e+06
demod,die_area_um2,3.47476e+06
demod,excepted_endpoints,4679
demod,exceptions,12
demod,hold_slack_ns,0.034891
demod,max_delays_ns,47.407
demod,period_ns,7.407
demod,power_mw,114.025
demod,setup_slack_ns,0.15221
demod,synth_cells,87888
demod,timed_endpoints,34355
demod,wire_length_um,5.33907e+06
