name,figure,value
dpd,bench_turnaround_cycles,27
dpd,bench_update_cycles,1067
dpd,cell_area_um2,16079.9
dpd,core_area_um2,44167.8
dpd,die_area_um2,45201.8
dpd,excepted_endpoints,34066
dpd,exceptions,21
dpd,hold_slack_ns,0.005436
dpd,max_delays_ns,20.0421
dpd,period_ns,1.17647
dpd,power_mw,64.2742
dpd,setup_slack_ns,0.020935
dpd,synth_cells,101515
dpd,timed_endpoints,114295
dpd,wire_length_um,662604
row,cell_area_um2,31.0554
row,core_area_um2,104612
row,die_area_um2,106420
row,excepted_endpoints,22
row,exceptions,11
row,hold_slack_ns,0.020258
row,max_delays_ns,8.33824
row,period_ns,1.17647
row,power_mw,128.712
row,setup_slack_ns,0.066665
row,synth_cells,0
row,timed_endpoints,933
row,wire_length_um,4543.36
