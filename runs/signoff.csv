name,figure,value
vpu_lane,bench_chain_latency_cycles,12
vpu_lane,bench_cycles,2024
vpu_lane,bench_lane_width,64
vpu_lane,bench_macs_per_cycle,32
vpu_lane,cell_area_um2,650354
vpu_lane,core_area_um2,1.27199e+06
vpu_lane,die_area_um2,1.31312e+06
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,8
vpu_lane,hold_slack_ns,0.052818
vpu_lane,period_ns,6.45
vpu_lane,power_mw,61.95
vpu_lane,setup_slack_ns,0.475271
vpu_lane,synth_cells,36336
vpu_lane,timed_endpoints,38984
vpu_lane,wire_length_um,2.42379e+06
