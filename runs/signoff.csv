name,figure,value
esker_vpu,bench_chain_latency_cycles,13
esker_vpu,bench_cycles,3570
esker_vpu,bench_in_place_chain_latency_cycles,25
esker_vpu,bench_in_place_loop_cycles,142
esker_vpu,bench_lane_width,32
esker_vpu,bench_macs_per_cycle,16
esker_vpu,bench_macs_per_cycle_per_64_bits,32
esker_vpu,cell_area_um2,1.22431e+06
esker_vpu,core_area_um2,6.00387e+06
esker_vpu,die_area_um2,6.11107e+06
esker_vpu,excepted_endpoints,7968
esker_vpu,exceptions,19
esker_vpu,hold_slack_ns,0.058426
esker_vpu,macs_per_cycle_at_64_bit_lanes,32
esker_vpu,max_delays_ns,6.45
esker_vpu,period_ns,6.45
esker_vpu,power_mw,228.597
esker_vpu,setup_slack_ns,0.151569
esker_vpu,synth_cells,52661
esker_vpu,timed_endpoints,101483
esker_vpu,wire_length_um,4.34764e+06
vpu_lane,bench_chain_latency_cycles,13
vpu_lane,bench_cycles,3570
vpu_lane,bench_lane_width,32
vpu_lane,bench_macs_per_cycle,16
vpu_lane,bench_macs_per_cycle_per_64_bits,32
vpu_lane,cell_area_um2,449300
vpu_lane,core_area_um2,944352
vpu_lane,die_area_um2,977904
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,8
vpu_lane,hold_slack_ns,0.111798
vpu_lane,period_ns,6.45
vpu_lane,power_mw,40.4654
vpu_lane,setup_slack_ns,0.534738
vpu_lane,synth_cells,17810
vpu_lane,timed_endpoints,33904
vpu_lane,wire_length_um,1.67952e+06
