name,figure,value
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
