name,figure,value
esker_vpu,bench_chain_latency_cycles,13
esker_vpu,bench_cycles,3564
esker_vpu,bench_in_place_chain_latency_cycles,25
esker_vpu,bench_in_place_loop_cycles,142
esker_vpu,bench_lane_width,32
esker_vpu,bench_macs_per_cycle,16
esker_vpu,bench_macs_per_cycle_per_64_bits,32
esker_vpu,cell_area_um2,1.19477e+06
esker_vpu,core_area_um2,6.00387e+06
esker_vpu,die_area_um2,6.11107e+06
esker_vpu,excepted_endpoints,8064
esker_vpu,exceptions,19
esker_vpu,hold_slack_ns,0.071487
esker_vpu,macs_per_cycle_at_64_bit_lanes,32
esker_vpu,max_delays_ns,6.45
esker_vpu,period_ns,6.45
esker_vpu,power_mw,227.239
esker_vpu,setup_slack_ns,0.143651
esker_vpu,synth_cells,52686
esker_vpu,timed_endpoints,101435
esker_vpu,wire_length_um,4.33863e+06
esker_vpu_eco,bench_chain_latency_cycles,13
esker_vpu_eco,bench_cycles,3570
esker_vpu_eco,bench_in_place_chain_latency_cycles,25
esker_vpu_eco,bench_in_place_loop_cycles,142
esker_vpu_eco,bench_lane_width,32
esker_vpu_eco,bench_macs_per_cycle,16
esker_vpu_eco,bench_macs_per_cycle_per_64_bits,32
esker_vpu_eco,cell_area_um2,1.19594e+06
esker_vpu_eco,core_area_um2,6.00387e+06
esker_vpu_eco,die_area_um2,6.11107e+06
esker_vpu_eco,excepted_endpoints,8064
esker_vpu_eco,exceptions,19
esker_vpu_eco,hold_slack_ns,0.071497
esker_vpu_eco,macs_per_cycle_at_64_bit_lanes,32
esker_vpu_eco,max_delays_ns,6.45
esker_vpu_eco,period_ns,6.45
esker_vpu_eco,power_mw,227.369
esker_vpu_eco,setup_slack_ns,0.143687
esker_vpu_eco,synth_cells,52661
esker_vpu_eco,timed_endpoints,101487
esker_vpu_eco,wire_length_um,4.34924e+06
vpu_lane,bench_chain_latency_cycles,13
vpu_lane,bench_cycles,3564
vpu_lane,bench_lane_width,32
vpu_lane,bench_macs_per_cycle,16
vpu_lane,bench_macs_per_cycle_per_64_bits,32
vpu_lane,cell_area_um2,437278
vpu_lane,core_area_um2,944352
vpu_lane,die_area_um2,977904
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,8
vpu_lane,hold_slack_ns,0.092507
vpu_lane,period_ns,6.45
vpu_lane,power_mw,40.2456
vpu_lane,setup_slack_ns,0.564722
vpu_lane,synth_cells,17810
vpu_lane,timed_endpoints,33904
vpu_lane,wire_length_um,1.63763e+06
