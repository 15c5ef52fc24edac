name,figure,value
pzu,bench_first_beat_cycles,10
pzu,bench_lanes,16
pzu,bench_narrow_cycles,64
pzu,cell_area_um2,13229.6
pzu,core_area_um2,28610.8
pzu,die_area_um2,30184.2
pzu,excepted_endpoints,8
pzu,exceptions,6
pzu,hold_slack_ns,0.009174
pzu,max_delays_ns,0.741
pzu,narrow_cycles_at_16_lanes,64
pzu,outline_aspect,2
pzu,period_ns,0.741
pzu,power_mw,344.177
pzu,setup_slack_ns,0.017293
pzu,synth_cells,63557
pzu,timed_endpoints,74146
pzu,wire_length_um,1.25603e+06
pzu_eco1,bench_first_beat_cycles,10
pzu_eco1,bench_lanes,16
pzu_eco1,bench_narrow_cycles,64
pzu_eco1,cell_area_um2,13229.6
pzu_eco1,core_area_um2,28610.8
pzu_eco1,die_area_um2,30184.2
pzu_eco1,excepted_endpoints,8
pzu_eco1,exceptions,6
pzu_eco1,hold_slack_ns,0.009173
pzu_eco1,max_delays_ns,0.741
pzu_eco1,narrow_cycles_at_16_lanes,64
pzu_eco1,outline_aspect,2
pzu_eco1,period_ns,0.741
pzu_eco1,power_mw,344.179
pzu_eco1,setup_slack_ns,0.017257
pzu_eco1,synth_cells,63967
pzu_eco1,timed_endpoints,74146
pzu_eco1,wire_length_um,1.25638e+06
pzu_final,bench_first_beat_cycles,11
pzu_final,bench_lanes,16
pzu_final,bench_narrow_cycles,64
pzu_final,cell_area_um2,13743.7
pzu_final,core_area_um2,28610.8
pzu_final,die_area_um2,30184.2
pzu_final,excepted_endpoints,8
pzu_final,exceptions,6
pzu_final,hold_slack_ns,0.002291
pzu_final,max_delays_ns,0.741
pzu_final,narrow_cycles_at_16_lanes,64
pzu_final,outline_aspect,2
pzu_final,period_ns,0.741
pzu_final,power_mw,343.831
pzu_final,setup_slack_ns,0.021647
pzu_final,synth_cells,91047
pzu_final,timed_endpoints,80678
pzu_final,wire_length_um,1.36015e+06
pzu_final_1500,bench_first_beat_cycles,12
pzu_final_1500,bench_lanes,16
pzu_final_1500,bench_narrow_cycles,64
pzu_final_1500,cell_area_um2,14727.8
pzu_final_1500,core_area_um2,28610.8
pzu_final_1500,die_area_um2,30184.2
pzu_final_1500,excepted_endpoints,8
pzu_final_1500,exceptions,6
pzu_final_1500,hold_slack_ns,0.008764
pzu_final_1500,max_delays_ns,1.407
pzu_final_1500,narrow_cycles_at_16_lanes,64
pzu_final_1500,outline_aspect,2
pzu_final_1500,period_ns,0.666
pzu_final_1500,power_mw,142.115
pzu_final_1500,setup_slack_ns,-0.003241
pzu_final_1500,synth_cells,92680
pzu_final_1500,timed_endpoints,86546
pzu_final_1500,wire_length_um,1.37202e+06
pzu_final_eco1,bench_first_beat_cycles,11
pzu_final_eco1,bench_lanes,16
pzu_final_eco1,bench_narrow_cycles,64
pzu_final_eco1,cell_area_um2,13743.7
pzu_final_eco1,core_area_um2,28610.8
pzu_final_eco1,die_area_um2,30184.2
pzu_final_eco1,excepted_endpoints,8
pzu_final_eco1,exceptions,6
pzu_final_eco1,hold_slack_ns,0.002291
pzu_final_eco1,max_delays_ns,0.741
pzu_final_eco1,narrow_cycles_at_16_lanes,64
pzu_final_eco1,outline_aspect,2
pzu_final_eco1,period_ns,0.741
pzu_final_eco1,power_mw,343.834
pzu_final_eco1,setup_slack_ns,0.021128
pzu_final_eco1,synth_cells,90937
pzu_final_eco1,timed_endpoints,80678
pzu_final_eco1,wire_length_um,1.36069e+06
pzu_final_lp,bench_first_beat_cycles,11
pzu_final_lp,bench_lanes,16
pzu_final_lp,bench_narrow_cycles,64
pzu_final_lp,cell_area_um2,14044.7
pzu_final_lp,core_area_um2,28610.8
pzu_final_lp,die_area_um2,30184.2
pzu_final_lp,excepted_endpoints,8
pzu_final_lp,exceptions,6
pzu_final_lp,hold_slack_ns,0.002519
pzu_final_lp,max_delays_ns,0.741
pzu_final_lp,narrow_cycles_at_16_lanes,64
pzu_final_lp,outline_aspect,2
pzu_final_lp,period_ns,0.741
pzu_final_lp,power_mw,136.685
pzu_final_lp,setup_slack_ns,0.018295
pzu_final_lp,synth_cells,90936
pzu_final_lp,timed_endpoints,80934
pzu_final_lp,wire_length_um,1.33536e+06
