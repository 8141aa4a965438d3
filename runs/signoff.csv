name,figure,value
demod,bench_cycles_per_symbol,8
demod,cell_area_um2,1.3207e+06
demod,core_area_um2,3.39428e+06
demod,die_area_um2,3.47476e+06
demod,excepted_endpoints,3958
demod,exceptions,12
demod,hold_slack_ns,0.062466
demod,max_delays_ns,47.407
demod,period_ns,7.407
demod,power_mw,75.5841
demod,clock_power_mw,24.7316
demod,setup_slack_ns,0.076905
demod,synth_cells,85591
demod,timed_endpoints,38138
demod,utilisation_pct,50.8614
demod,clock_slew_ps,148.389
demod,wire_length_um,5.23991e+06
