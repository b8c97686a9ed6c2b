name,figure,value
sae,bench_lanes,16
sae,bench_sector_cycles,3584
sae,cell_area_um2,8456.46
sae,core_area_um2,33962.2
sae,die_area_um2,35600
sae,excepted_endpoints,6419
sae,exceptions,18
sae,hold_slack_ns,0.008006
sae,max_delays_ns,0.909
sae,period_ns,0.909
sae,power_mw,96.9833
sae,sector_throughput,1
sae,setup_slack_ns,0.058406
sae,synth_cells,48629
sae,timed_endpoints,45113
sae,wire_length_um,328923
sae_compact,bench_lanes,16
sae_compact,bench_sector_cycles,3584
sae_compact,cell_area_um2,9598.04
sae_compact,core_area_um2,26916.9
sae_compact,core_aspect_tall,0.687961
sae_compact,core_aspect_wide,1.45357
sae_compact,die_area_um2,28377.9
sae_compact,excepted_endpoints,6425
sae_compact,exceptions,18
sae_compact,hold_slack_ns,0.009222
sae_compact,max_delays_ns,0.909
sae_compact,period_ns,0.909
sae_compact,power_mw,52.3144
sae_compact,sector_throughput,1
sae_compact,setup_slack_ns,0.018081
sae_compact,synth_cells,58565
sae_compact,timed_endpoints,45258
sae_compact,wire_length_um,343097
sae_eco,bench_lanes,16
sae_eco,bench_sector_cycles,3584
sae_eco,cell_area_um2,9449.08
sae_eco,core_area_um2,33962.2
sae_eco,die_area_um2,35600
sae_eco,excepted_endpoints,6419
sae_eco,exceptions,18
sae_eco,hold_slack_ns,0.010249
sae_eco,max_delays_ns,0.909
sae_eco,period_ns,0.909
sae_eco,power_mw,100.294
sae_eco,sector_throughput,1
sae_eco,setup_slack_ns,0.028088
sae_eco,synth_cells,56435
sae_eco,timed_endpoints,45113
sae_eco,wire_length_um,348228
sae_fast,bench_lanes,16
sae_fast,bench_sector_cycles,3584
sae_fast,cell_area_um2,9617.8
sae_fast,core_area_um2,33962.2
sae_fast,die_area_um2,35600
sae_fast,excepted_endpoints,6613
sae_fast,exceptions,18
sae_fast,hold_slack_ns,0.008201
sae_fast,max_delays_ns,0.833
sae_fast,period_ns,0.833
sae_fast,power_mw,54.7873
sae_fast,sector_throughput,1
sae_fast,setup_slack_ns,0.021534
sae_fast,synth_cells,58080
sae_fast,timed_endpoints,45149
sae_fast,wire_length_um,355126
sae_lp,bench_lanes,16
sae_lp,bench_sector_cycles,3584
sae_lp,cell_area_um2,9463.63
sae_lp,core_area_um2,33962.2
sae_lp,die_area_um2,35600
sae_lp,excepted_endpoints,6419
sae_lp,exceptions,18
sae_lp,hold_slack_ns,0.010343
sae_lp,max_delays_ns,0.909
sae_lp,period_ns,0.909
sae_lp,power_mw,51.628
sae_lp,sector_throughput,1
sae_lp,setup_slack_ns,0.028068
sae_lp,synth_cells,56452
sae_lp,timed_endpoints,45147
sae_lp,wire_length_um,348806
sae_metal,bench_lanes,16
sae_metal,bench_sector_cycles,3584
sae_metal,cell_area_um2,9598.04
sae_metal,core_area_um2,26916.9
sae_metal,core_aspect_tall,0.687961
sae_metal,core_aspect_wide,1.45357
sae_metal,die_area_um2,28377.9
sae_metal,excepted_endpoints,6457
sae_metal,exceptions,18
sae_metal,hold_slack_ns,0.009222
sae_metal,max_delays_ns,0.909
sae_metal,period_ns,0.909
sae_metal,power_mw,52.3161
sae_metal,sector_throughput,1
sae_metal,setup_slack_ns,0.018648
sae_metal,synth_cells,58516
sae_metal,timed_endpoints,45274
sae_metal,wire_length_um,345819
