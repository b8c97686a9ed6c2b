name,figure,value
sae,bench_lanes,16
sae,bench_sector_cycles,3584
sae,cell_area_um2,8575.52
sae,core_area_um2,33962.2
sae,die_area_um2,35600
sae,excepted_endpoints,3522
sae,exceptions,16
sae,hold_slack_ns,0.009449
sae,max_delays_ns,0.909
sae,period_ns,0.909
sae,power_mw,97.4787
sae,sector_throughput,1
sae,setup_slack_ns,0.046995
sae,synth_cells,48792
sae,timed_endpoints,45070
sae,wire_length_um,325412
sae_compact,bench_lanes,16
sae_compact,bench_sector_cycles,3584
sae_compact,cell_area_um2,9435.77
sae_compact,core_area_um2,26916.9
sae_compact,core_aspect_tall,0.687961
sae_compact,core_aspect_wide,1.45357
sae_compact,die_area_um2,28377.9
sae_compact,excepted_endpoints,3522
sae_compact,exceptions,16
sae_compact,hold_slack_ns,0.009814
sae_compact,max_delays_ns,0.909
sae_compact,period_ns,0.909
sae_compact,power_mw,51.1855
sae_compact,sector_throughput,1
sae_compact,setup_slack_ns,0.05647
sae_compact,synth_cells,58214
sae_compact,timed_endpoints,45212
sae_compact,wire_length_um,345452
sae_eco,bench_lanes,16
sae_eco,bench_sector_cycles,3584
sae_eco,cell_area_um2,9541.15
sae_eco,core_area_um2,33962.2
sae_eco,die_area_um2,35600
sae_eco,excepted_endpoints,3522
sae_eco,exceptions,16
sae_eco,hold_slack_ns,0.010337
sae_eco,max_delays_ns,0.909
sae_eco,period_ns,0.909
sae_eco,power_mw,100.616
sae_eco,sector_throughput,1
sae_eco,setup_slack_ns,0.026951
sae_eco,synth_cells,56390
sae_eco,timed_endpoints,45070
sae_eco,wire_length_um,343483
sae_fast,bench_lanes,16
sae_fast,bench_sector_cycles,3584
sae_fast,cell_area_um2,9503.35
sae_fast,core_area_um2,33962.2
sae_fast,die_area_um2,35600
sae_fast,excepted_endpoints,3522
sae_fast,exceptions,16
sae_fast,hold_slack_ns,0.008607
sae_fast,max_delays_ns,0.833
sae_fast,period_ns,0.833
sae_fast,power_mw,54.4635
sae_fast,sector_throughput,1
sae_fast,setup_slack_ns,0.0369
sae_fast,synth_cells,58971
sae_fast,timed_endpoints,45104
sae_fast,wire_length_um,366323
sae_lp,bench_lanes,16
sae_lp,bench_sector_cycles,3584
sae_lp,cell_area_um2,9557.92
sae_lp,core_area_um2,33962.2
sae_lp,die_area_um2,35600
sae_lp,excepted_endpoints,3522
sae_lp,exceptions,16
sae_lp,hold_slack_ns,0.009079
sae_lp,max_delays_ns,0.909
sae_lp,period_ns,0.909
sae_lp,power_mw,51.9651
sae_lp,sector_throughput,1
sae_lp,setup_slack_ns,0.02695
sae_lp,synth_cells,56407
sae_lp,timed_endpoints,45104
sae_lp,wire_length_um,344193
sae_metal,bench_lanes,16
sae_metal,bench_sector_cycles,3584
sae_metal,cell_area_um2,9435.77
sae_metal,core_area_um2,26916.9
sae_metal,core_aspect_tall,0.687961
sae_metal,core_aspect_wide,1.45357
sae_metal,die_area_um2,28377.9
sae_metal,excepted_endpoints,3540
sae_metal,exceptions,16
sae_metal,hold_slack_ns,0.009815
sae_metal,max_delays_ns,0.909
sae_metal,period_ns,0.909
sae_metal,power_mw,51.1866
sae_metal,sector_throughput,1
sae_metal,setup_slack_ns,0.05647
sae_metal,synth_cells,58109
sae_metal,timed_endpoints,45228
sae_metal,wire_length_um,348251
