name,figure,value
pcl_bank,bench_keys_per_cycle,1
pcl_bank,bench_latency_cycles,11
pcl_bank,cell_area_um2,2305.21
pcl_bank,core_area_um2,62360.4
pcl_bank,die_area_um2,63510.5
pcl_bank,excepted_endpoints,0
pcl_bank,exceptions,2
pcl_bank,hold_slack_ns,-0.015837
pcl_bank,period_ns,0.84
pcl_bank,power_mw,158.026
pcl_bank,setup_slack_ns,-0.150884
pcl_bank,synth_cells,8211
pcl_bank,timed_endpoints,19006
pcl_bank,wire_length_um,749053
