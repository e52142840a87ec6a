name,figure,value
kickapoo_rti,bench_idle_end_ns,4643
kickapoo_rti,bench_idle_start_ns,109
kickapoo_rti,bench_pair_cycles,256
kickapoo_rti,bench_window_end_ns,4596
kickapoo_rti,bench_window_start_ns,975
kickapoo_rti,cell_area_um2,11962.2
kickapoo_rti,core_area_um2,70196.1
kickapoo_rti,die_area_um2,72569.4
kickapoo_rti,excepted_endpoints,308
kickapoo_rti,exceptions,10
kickapoo_rti,hold_slack_ns,0.003085
kickapoo_rti,max_delays_ns,14.943
kickapoo_rti,period_ns,0.943
kickapoo_rti,power_mw,147.356
kickapoo_rti,setup_slack_ns,0.00061
kickapoo_rti,synth_cells,75710
kickapoo_rti,timed_endpoints,50226
kickapoo_rti,wire_length_um,667980
rti_tile,bench_idle_end_ns,4643
rti_tile,bench_idle_start_ns,109
rti_tile,bench_pair_cycles,256
rti_tile,bench_window_end_ns,4596
rti_tile,bench_window_start_ns,975
rti_tile,cell_area_um2,2750.04
rti_tile,core_area_um2,4552.69
rti_tile,die_area_um2,4851.64
rti_tile,excepted_endpoints,0
rti_tile,exceptions,2
rti_tile,hold_slack_ns,0.005794
rti_tile,period_ns,0.943
rti_tile,power_mw,10.1644
rti_tile,setup_slack_ns,0.098003
rti_tile,synth_cells,21101
rti_tile,timed_endpoints,6336
rti_tile,wire_length_um,76429.3
