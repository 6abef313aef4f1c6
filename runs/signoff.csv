name,figure,value
sdm_mapbank,bench_cell_to_llr_max_cycles,44
sdm_mapbank,bench_cell_to_llr_min_cycles,41
sdm_mapbank,bench_cell_wait_cycles,0
sdm_mapbank,bench_cells_per_cycle,2
sdm_mapbank,bench_cycles,9907
sdm_mapbank,bench_llr_hold_cycles,18977
sdm_mapbank,cell_area_um2,9071.33
sdm_mapbank,core_area_um2,37667.8
sdm_mapbank,die_area_um2,38556
sdm_mapbank,excepted_endpoints,0
sdm_mapbank,exceptions,1
sdm_mapbank,hold_slack_ns,0.006775
sdm_mapbank,period_ns,0.943
sdm_mapbank,power_mw,30.2223
sdm_mapbank,setup_slack_ns,0.00051
sdm_mapbank,synth_cells,59179
sdm_mapbank,timed_endpoints,44865
sdm_mapbank,wire_length_um,450304
sdm_top,bench_cell_to_llr_max_cycles,44
sdm_top,bench_cell_to_llr_min_cycles,41
sdm_top,bench_cell_wait_cycles,0
sdm_top,bench_cells_per_cycle,2
sdm_top,bench_cycles,9907
sdm_top,bench_llr_hold_cycles,18977
sdm_top,cell_area_um2,8548.09
sdm_top,core_area_um2,420044
sdm_top,die_area_um2,433306
sdm_top,excepted_endpoints,20396
sdm_top,exceptions,10
sdm_top,hold_slack_ns,-0.006443
sdm_top,max_delays_ns,14.943
sdm_top,period_ns,0.943
sdm_top,power_mw,266.869
sdm_top,setup_slack_ns,-0.0008
sdm_top,synth_cells,41125
sdm_top,timed_endpoints,52678
sdm_top,wire_length_um,1.18778e+06
