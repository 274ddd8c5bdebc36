name,figure,value
cluster,bench_output_limited_samples_per_cycle,4.151
cluster,bench_samples_per_cycle,7.568
cluster,cell_area_um2,4037.7
cluster,core_area_um2,236859
cluster,die_area_um2,239090
cluster,excepted_endpoints,300
cluster,exceptions,18
cluster,hold_slack_ns,0.004079
cluster,max_delays_ns,1.25
cluster,period_ns,1.25
cluster,power_mw,417.828
cluster,setup_slack_ns,0.033824
cluster,synth_cells,23605
cluster,timed_endpoints,23666
cluster,wire_length_um,536163
engine,bench_tile_cycles,2164
engine,cell_area_um2,7903.25
engine,core_area_um2,22564
engine,die_area_um2,23218.4
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.004332
engine,period_ns,1.25
engine,power_mw,50.6113
engine,setup_slack_ns,0.048983
engine,synth_cells,40306
engine,timed_endpoints,52511
engine,wire_length_um,560800
