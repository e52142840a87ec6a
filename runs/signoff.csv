name,figure,value
rti_tile,bench_idle_end_ns,4643
rti_tile,bench_idle_start_ns,109
rti_tile,bench_pair_cycles,256
rti_tile,bench_window_end_ns,4596
rti_tile,bench_window_start_ns,975
rti_tile,cell_area_um2,2746.65
rti_tile,core_area_um2,4552.69
rti_tile,die_area_um2,4851.64
rti_tile,excepted_endpoints,0
rti_tile,exceptions,2
rti_tile,hold_slack_ns,0.000429
rti_tile,period_ns,0.943
rti_tile,power_mw,10.1641
rti_tile,setup_slack_ns,0.061807
rti_tile,synth_cells,21101
rti_tile,timed_endpoints,6336
rti_tile,wire_length_um,77521.6
