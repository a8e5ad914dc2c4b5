name,figure,value
amu_slice,bench_arrival_latency,4
amu_slice,bench_arrival_rate,4
amu_slice,bench_list_latency,613
amu_slice,bench_read_latency,4
amu_slice,bench_scan_cycles,256
amu_slice,cell_area_um2,4464.54
amu_slice,core_area_um2,11315
amu_slice,die_area_um2,11783.4
amu_slice,excepted_endpoints,0
amu_slice,exceptions,4
amu_slice,hold_slack_ns,0.001228
amu_slice,period_ns,1
amu_slice,power_mw,28.1507
amu_slice,setup_slack_ns,-0.055767
amu_slice,synth_cells,22206
amu_slice,timed_endpoints,25352
amu_slice,wire_length_um,232822
