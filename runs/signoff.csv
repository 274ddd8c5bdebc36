name,figure,value
cluster,bench_output_limited_samples_per_cycle,4.151
cluster,bench_samples_per_cycle,7.568
cluster,cell_area_um2,3852.72
cluster,core_area_um2,232056
cluster,die_area_um2,234271
cluster,excepted_endpoints,300
cluster,exceptions,18
cluster,hold_slack_ns,-0.004985
cluster,max_delays_ns,1.25
cluster,period_ns,1.25
cluster,power_mw,402.768
cluster,setup_slack_ns,0.037122
cluster,synth_cells,23641
cluster,timed_endpoints,23666
cluster,wire_length_um,511933
engine,bench_tile_cycles,2164
engine,cell_area_um2,7554.77
engine,core_area_um2,22138.3
engine,die_area_um2,22786.8
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,-0.005012
engine,period_ns,1.25
engine,power_mw,48.8494
engine,setup_slack_ns,-0.011844
engine,synth_cells,40306
engine,timed_endpoints,42546
engine,wire_length_um,566328
