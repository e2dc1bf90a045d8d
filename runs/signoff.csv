name,figure,value
dnu_band,bench_cycles,8585
dnu_band,bench_line_latency_cycles,23
dnu_band,bench_pixels_per_cycle,48
dnu_band,bench_shift_from_ns,1502.9
dnu_band,bench_shift_to_ns,3502.9
dnu_band,bench_steady_from_ns,2087.1
dnu_band,bench_steady_to_ns,3793
dnu_band,cell_area_um2,7375.06
dnu_band,core_area_um2,17416.7
dnu_band,die_area_um2,17730.2
dnu_band,excepted_endpoints,0
dnu_band,exceptions,6
dnu_band,hold_slack_ns,0.007957
dnu_band,period_ns,0.6666
dnu_band,power_mw,56.385
dnu_band,setup_slack_ns,0.029084
dnu_band,synth_cells,42215
dnu_band,timed_endpoints,56055
dnu_band,wire_length_um,294120
