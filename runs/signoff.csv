name,figure,value
ember_pcl,bench_keys_per_cycle,1
ember_pcl,bench_latency_cycles,12
ember_pcl,cell_area_um2,2834.35
ember_pcl,core_area_um2,289755
ember_pcl,die_area_um2,292255
ember_pcl,excepted_endpoints,110
ember_pcl,exceptions,14
ember_pcl,hold_slack_ns,0.002812
ember_pcl,max_delays_ns,0.84
ember_pcl,period_ns,0.84
ember_pcl,power_mw,641.921
ember_pcl,setup_slack_ns,-0.022518
ember_pcl,synth_cells,10295
ember_pcl,timed_endpoints,16229
ember_pcl,wire_length_um,549440
pcl_bank,bench_keys_per_cycle,1
pcl_bank,bench_latency_cycles,12
pcl_bank,cell_area_um2,2161.73
pcl_bank,core_area_um2,62360.4
pcl_bank,die_area_um2,63510.5
pcl_bank,excepted_endpoints,10304
pcl_bank,exceptions,4
pcl_bank,hold_slack_ns,-0.014746
pcl_bank,period_ns,0.84
pcl_bank,power_mw,158.103
pcl_bank,setup_slack_ns,0.000377
pcl_bank,synth_cells,8231
pcl_bank,timed_endpoints,19010
pcl_bank,wire_length_um,746412
