name,figure,value
phv_tile,bench_cycles,43366
phv_tile,bench_egress_mpps,675.04
phv_tile,bench_ingress_mpps,675.04
phv_tile,bench_virus_end_ns,32085.3
phv_tile,bench_virus_start_ns,23044.7
phv_tile,cell_area_um2,5350.28
phv_tile,core_area_um2,9278.36
phv_tile,die_area_um2,9705.03
phv_tile,excepted_endpoints,0
phv_tile,exceptions,2
phv_tile,hold_slack_ns,0.000911
phv_tile,period_ns,0.7407
phv_tile,power_mw,31.3421
phv_tile,setup_slack_ns,0.040569
phv_tile,synth_cells,23409
phv_tile,timed_endpoints,34742
phv_tile,wire_length_um,342468
phv_top,bench_cycles,43366
phv_top,bench_egress_mpps,675.04
phv_top,bench_ingress_mpps,675.04
phv_top,bench_virus_end_ns,32085.3
phv_top,bench_virus_start_ns,23044.7
phv_top,cell_area_um2,4505.63
phv_top,core_area_um2,109896
phv_top,die_area_um2,111897
phv_top,excepted_endpoints,380
phv_top,exceptions,10
phv_top,hold_slack_ns,0.005366
phv_top,max_delays_ns,1.4
phv_top,period_ns,0.7407
phv_top,power_mw,277.71
phv_top,setup_slack_ns,0.024208
phv_top,synth_cells,9803
phv_top,timed_endpoints,59762
phv_top,wire_length_um,583146
