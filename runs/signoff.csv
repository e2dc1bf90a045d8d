name,figure,value
dnu_band,bench_cycles,8255
dnu_band,bench_line_latency_cycles,18
dnu_band,bench_pixels_per_cycle,48
dnu_band,bench_shift_from_ns,1382.3
dnu_band,bench_shift_to_ns,3382.3
dnu_band,bench_steady_from_ns,1966.5
dnu_band,bench_steady_to_ns,3672.3
dnu_band,cell_area_um2,7452.17
dnu_band,core_area_um2,19070.3
dnu_band,die_area_um2,19376.9
dnu_band,excepted_endpoints,0
dnu_band,exceptions,6
dnu_band,hold_slack_ns,0.0058
dnu_band,period_ns,0.6666
dnu_band,power_mw,56.1299
dnu_band,setup_slack_ns,0.015454
dnu_band,synth_cells,44113
dnu_band,timed_endpoints,56997
dnu_band,wire_length_um,309556
tonalite_dnu,bench_cycles,8255
tonalite_dnu,bench_first_word_latency_cycles,16
tonalite_dnu,bench_line_latency_cycles,18
tonalite_dnu,bench_pixels_per_cycle,48
tonalite_dnu,bench_shift_from_ns,1382.3
tonalite_dnu,bench_shift_to_ns,3382.3
tonalite_dnu,bench_steady_from_ns,1966.5
tonalite_dnu,bench_steady_to_ns,3672.3
tonalite_dnu,cell_area_um2,2536.79
tonalite_dnu,core_area_um2,140531
tonalite_dnu,die_area_um2,141875
tonalite_dnu,excepted_endpoints,7476
tonalite_dnu,exceptions,20
tonalite_dnu,hold_slack_ns,0.00254
tonalite_dnu,max_delays_ns,0.6666
tonalite_dnu,multicycles,3
tonalite_dnu,period_ns,0.6666
tonalite_dnu,power_mw,352.909
tonalite_dnu,setup_slack_ns,0.001459
tonalite_dnu,synth_cells,8860
tonalite_dnu,timed_endpoints,14390
tonalite_dnu,wire_length_um,304364
tonalite_dnu_eco,bench_cycles,8255
tonalite_dnu_eco,bench_first_word_latency_cycles,16
tonalite_dnu_eco,bench_line_latency_cycles,18
tonalite_dnu_eco,bench_pixels_per_cycle,48
tonalite_dnu_eco,bench_shift_from_ns,1382.3
tonalite_dnu_eco,bench_shift_to_ns,3382.3
tonalite_dnu_eco,bench_steady_from_ns,1966.5
tonalite_dnu_eco,bench_steady_to_ns,3672.3
tonalite_dnu_eco,cell_area_um2,2489.05
tonalite_dnu_eco,core_area_um2,140531
tonalite_dnu_eco,die_area_um2,141875
tonalite_dnu_eco,excepted_endpoints,7470
tonalite_dnu_eco,exceptions,20
tonalite_dnu_eco,hold_slack_ns,0.002593
tonalite_dnu_eco,max_delays_ns,0.6666
tonalite_dnu_eco,multicycles,3
tonalite_dnu_eco,period_ns,0.6666
tonalite_dnu_eco,power_mw,352.275
tonalite_dnu_eco,setup_slack_ns,0.005806
tonalite_dnu_eco,synth_cells,8809
tonalite_dnu_eco,timed_endpoints,14354
tonalite_dnu_eco,wire_length_um,325421
