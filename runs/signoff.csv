name,figure,value
pcs_lane_pair,bench_read_bits_per_cycle,125.9
pcs_lane_pair,cell_area_um2,3862.48
pcs_lane_pair,core_area_um2,7614.26
pcs_lane_pair,die_area_um2,7614.26
pcs_lane_pair,excepted_endpoints,0
pcs_lane_pair,exceptions,1
pcs_lane_pair,hold_slack_ns,0.004396
pcs_lane_pair,period_ns,1
pcs_lane_pair,power_mw,30.7514
pcs_lane_pair,setup_slack_ns,0.078472
pcs_lane_pair,synth_cells,29468
pcs_lane_pair,timed_endpoints,11454
pcs_lane_pair,wire_length_um,167899
threadfin_pcs,bench_latency_cycles,13
threadfin_pcs,bench_merged_bits_per_cycle,512
threadfin_pcs,bench_relock_cycles,202
threadfin_pcs,cell_area_um2,2562.11
threadfin_pcs,core_area_um2,47831.7
threadfin_pcs,die_area_um2,47831.7
threadfin_pcs,excepted_endpoints,0
threadfin_pcs,exceptions,1
threadfin_pcs,hold_slack_ns,0.009067
threadfin_pcs,period_ns,1
threadfin_pcs,power_mw,136.733
threadfin_pcs,setup_slack_ns,0.057264
threadfin_pcs,synth_cells,15906
threadfin_pcs,timed_endpoints,12978
threadfin_pcs,wire_length_um,209253
