name,figure,value
spgemm_cluster,bench_cycles,15969
spgemm_cluster,bench_products_per_kcycle,1863
spgemm_cluster,bench_sustained_from_ns,6415
spgemm_cluster,bench_sustained_to_ns,17753
spgemm_cluster,cell_area_um2,10639.4
spgemm_cluster,core_area_um2,168735
spgemm_cluster,die_area_um2,168967
spgemm_cluster,excepted_endpoints,624
spgemm_cluster,exceptions,16
spgemm_cluster,hold_slack_ns,-0.35544
spgemm_cluster,max_delays_ns,1.111
spgemm_cluster,period_ns,1.111
spgemm_cluster,power_mw,357.177
spgemm_cluster,setup_slack_ns,-0.265002
spgemm_cluster,synth_cells,47246
spgemm_cluster,timed_endpoints,57048
spgemm_cluster,wire_length_um,1.11031e+06
spgemm_engine,bench_cycles,10691
spgemm_engine,bench_products_per_kcycle,1881
spgemm_engine,bench_sustained_from_ns,4392
spgemm_engine,bench_sustained_to_ns,11883
spgemm_engine,cell_area_um2,9380.1
spgemm_engine,core_area_um2,26966.2
spgemm_engine,die_area_um2,27345.6
spgemm_engine,excepted_endpoints,0
spgemm_engine,exceptions,4
spgemm_engine,hold_slack_ns,0.011068
spgemm_engine,period_ns,1.111
spgemm_engine,power_mw,69.1651
spgemm_engine,setup_slack_ns,0.005282
spgemm_engine,synth_cells,56877
spgemm_engine,timed_endpoints,46784
spgemm_engine,wire_length_um,480458
