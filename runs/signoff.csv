name,figure,value
saury_slice,bench_bursts_per_cycle,2
saury_slice,bench_cycles,3739
saury_slice,bench_fill_latency_cycles,7
saury_slice,bench_hit_latency_cycles,10
saury_slice,bench_requests_per_cycle,2
saury_slice,cell_area_um2,3982.02
saury_slice,core_area_um2,13683.3
saury_slice,die_area_um2,14713.4
saury_slice,excepted_endpoints,0
saury_slice,exceptions,4
saury_slice,hold_slack_ns,0.007512
saury_slice,period_ns,1.176
saury_slice,power_mw,37.7758
saury_slice,setup_slack_ns,0.030502
saury_slice,synth_cells,22019
saury_slice,timed_endpoints,18970
saury_slice,wire_length_um,183682
saury_top,bench_bursts_per_cycle,2
saury_top,bench_cycles,3739
saury_top,bench_fill_latency_cycles,7
saury_top,bench_hit_latency_cycles,10
saury_top,bench_requests_per_cycle,2
saury_top,cell_area_um2,5499.74
saury_top,core_area_um2,161050
saury_top,die_area_um2,162895
saury_top,excepted_endpoints,326
saury_top,exceptions,14
saury_top,hold_slack_ns,0.011853
saury_top,max_delays_ns,1.176
saury_top,period_ns,1.176
saury_top,power_mw,307.838
saury_top,setup_slack_ns,0.011713
saury_top,synth_cells,25710
saury_top,timed_endpoints,38710
saury_top,wire_length_um,666265
