name,figure,value
infl,bench_cycles,34583
infl,bench_peak_end_ns,43015.3
infl,bench_peak_start_ns,1286.56
infl,bench_sustained_bytes_per_cycle,3.5721
infl,cell_area_um2,7901.78
infl,core_area_um2,152160
infl,die_area_um2,160404
infl,excepted_endpoints,18300
infl,exceptions,19
infl,hold_slack_ns,0.003189
infl,max_delays_ns,11.25
infl,period_ns,1.25
infl,power_mw,150.156
infl,setup_slack_ns,0.000318
infl,synth_cells,45910
infl,timed_endpoints,50652
infl,wire_length_um,994919
infl_lane,bench_cycles,34583
infl_lane,bench_peak_end_ns,43015.3
infl_lane,bench_peak_start_ns,1286.56
infl_lane,bench_sustained_bytes_per_cycle,3.5721
infl_lane,cell_area_um2,3994.6
infl_lane,core_area_um2,12141.2
infl_lane,die_area_um2,12621.8
infl_lane,excepted_endpoints,0
infl_lane,exceptions,2
infl_lane,hold_slack_ns,0.010148
infl_lane,period_ns,1.25
infl_lane,power_mw,18.4242
infl_lane,setup_slack_ns,0.057632
infl_lane,synth_cells,20207
infl_lane,timed_endpoints,30031
infl_lane,wire_length_um,183888
