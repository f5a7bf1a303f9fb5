name,figure,value
esker_vpu,bench_chain_latency_aligned_cycles,12
esker_vpu,bench_chain_latency_cycles,15
esker_vpu,bench_cycles,3570
esker_vpu,bench_in_place_chain_latency_cycles,15
esker_vpu,bench_in_place_macs_per_cycle_per_64_bits_m2,32
esker_vpu,bench_in_place_macs_per_cycle_per_64_bits_m8,32
esker_vpu,bench_lane_width,32
esker_vpu,bench_macs_per_cycle,16
esker_vpu,bench_macs_per_cycle_per_64_bits,32
esker_vpu,cell_area_um2,1.26362e+06
esker_vpu,core_area_um2,6.0334e+06
esker_vpu,die_area_um2,6.49438e+06
esker_vpu,excepted_endpoints,5964
esker_vpu,exceptions,19
esker_vpu,hold_slack_ns,0.031879
esker_vpu,macs_per_cycle_at_64_bit_lanes,32
esker_vpu,max_delays_ns,6.45
esker_vpu,period_ns,6.45
esker_vpu,power_mw,229.237
esker_vpu,setup_slack_ns,0.117399
esker_vpu,synth_cells,55247
esker_vpu,timed_endpoints,103299
esker_vpu,wire_length_um,4.48279e+06
vpu_lane,bench_chain_latency_aligned_cycles,12
vpu_lane,bench_cycles,3570
vpu_lane,bench_lane_width,32
vpu_lane,bench_macs_per_cycle,16
vpu_lane,bench_macs_per_cycle_per_64_bits,32
vpu_lane,cell_area_um2,449383
vpu_lane,core_area_um2,943604
vpu_lane,die_area_um2,977882
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,8
vpu_lane,hold_slack_ns,0.053712
vpu_lane,period_ns,6.45
vpu_lane,power_mw,40.3425
vpu_lane,setup_slack_ns,0.556608
vpu_lane,synth_cells,17833
vpu_lane,timed_endpoints,33904
vpu_lane,wire_length_um,1.61862e+06
