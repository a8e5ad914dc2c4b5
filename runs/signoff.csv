name,figure,value
amu,bench_arrival_latency,7
amu,bench_arrival_rate,4
amu,bench_list_latency,614
amu,bench_read_latency,4
amu,bench_scan_cycles,256
amu,cell_area_um2,4855.2
amu,core_area_um2,105256
amu,die_area_um2,107495
amu,excepted_endpoints,405
amu,exceptions,19
amu,hold_slack_ns,-0.005298
amu,max_delays_ns,1
amu,period_ns,1
amu,power_mw,192.465
amu,setup_slack_ns,0.000834
amu,synth_cells,21065
amu,timed_endpoints,37498
amu,wire_length_um,538304
amu_b,bench_arrival_latency,7
amu_b,bench_arrival_rate,4
amu_b,bench_list_latency,614
amu_b,bench_read_latency,4
amu_b,bench_scan_cycles,256
amu_b,cell_area_um2,4855.2
amu_b,core_area_um2,105256
amu_b,die_area_um2,107495
amu_b,excepted_endpoints,405
amu_b,exceptions,19
amu_b,hold_slack_ns,-0.007279
amu_b,max_delays_ns,1
amu_b,period_ns,1
amu_b,power_mw,192.506
amu_b,setup_slack_ns,-0.001252
amu_b,synth_cells,21065
amu_b,timed_endpoints,37498
amu_b,wire_length_um,587912
amu_exchange,bench_arrival_latency,7
amu_exchange,bench_arrival_rate,4
amu_exchange,bench_list_latency,614
amu_exchange,bench_read_latency,4
amu_exchange,bench_scan_cycles,256
amu_exchange,cell_area_um2,9553.49
amu_exchange,core_area_um2,31898.7
amu_exchange,die_area_um2,32845.8
amu_exchange,excepted_endpoints,28
amu_exchange,exceptions,6
amu_exchange,hold_slack_ns,0.001348
amu_exchange,period_ns,1
amu_exchange,power_mw,53.8636
amu_exchange,setup_slack_ns,-0.028051
amu_exchange,synth_cells,40603
amu_exchange,timed_endpoints,62674
amu_exchange,wire_length_um,843841
amu_slice,bench_arrival_latency,7
amu_slice,bench_arrival_rate,4
amu_slice,bench_list_latency,614
amu_slice,bench_read_latency,4
amu_slice,bench_scan_cycles,256
amu_slice,cell_area_um2,4410.52
amu_slice,core_area_um2,11315
amu_slice,die_area_um2,11783.4
amu_slice,excepted_endpoints,12
amu_slice,exceptions,6
amu_slice,hold_slack_ns,0.000799
amu_slice,period_ns,1
amu_slice,power_mw,28.3868
amu_slice,setup_slack_ns,0.011556
amu_slice,synth_cells,22631
amu_slice,timed_endpoints,25436
amu_slice,wire_length_um,239313
