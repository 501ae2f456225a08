name,figure,value
dpd,bench_turnaround_cycles,27
dpd,bench_update_cycles,1067
dpd,cell_area_um2,17098.1
dpd,core_area_um2,44167.8
dpd,die_area_um2,45201.8
dpd,excepted_endpoints,33504
dpd,exceptions,19
dpd,hold_slack_ns,-0.005128
dpd,max_delays_ns,16.1765
dpd,period_ns,1.17647
dpd,power_mw,62.5087
dpd,setup_slack_ns,-0.002217
dpd,synth_cells,101008
dpd,timed_endpoints,112973
dpd,wire_length_um,614375
