name,figure,value
duisburg_taa,bench_capacity_samples_per_cycle,7.9902
duisburg_taa,bench_cycles,70712
duisburg_taa,bench_max_bank_wait_cycles,8
duisburg_taa,bench_output_samples_per_cycle,3.4764
duisburg_taa,bench_peak_samples_per_cycle,1.9971
duisburg_taa,bench_sample_backlog_words,1
duisburg_taa,cell_area_um2,2495.31
duisburg_taa,core_area_um2,86763.9
duisburg_taa,die_area_um2,87509.4
duisburg_taa,excepted_endpoints,12
duisburg_taa,exceptions,4
duisburg_taa,hold_slack_ns,-0.032418
duisburg_taa,max_delays_ns,0.943
duisburg_taa,period_ns,0.943
duisburg_taa,power_mw,266.571
duisburg_taa,setup_slack_ns,-0.038176
duisburg_taa,synth_cells,7719
duisburg_taa,timed_endpoints,21658
duisburg_taa,wire_length_um,273235
duisburg_taa_eco,bench_aging_write_cycles,2260
duisburg_taa_eco,bench_capacity_samples_per_cycle,7.9902
duisburg_taa_eco,bench_cycles,70712
duisburg_taa_eco,bench_max_bank_wait_cycles,8
duisburg_taa_eco,bench_output_samples_per_cycle,3.4764
duisburg_taa_eco,bench_peak_samples_per_cycle,1.9971
duisburg_taa_eco,bench_sample_backlog_words,1
duisburg_taa_eco,bench_starved_wait_cycles,17
duisburg_taa_eco,cell_area_um2,2495.31
duisburg_taa_eco,core_area_um2,86763.9
duisburg_taa_eco,die_area_um2,87509.4
duisburg_taa_eco,excepted_endpoints,12
duisburg_taa_eco,exceptions,4
duisburg_taa_eco,hold_slack_ns,-0.024366
duisburg_taa_eco,max_delays_ns,0.943
duisburg_taa_eco,period_ns,0.943
duisburg_taa_eco,power_mw,267.193
duisburg_taa_eco,setup_slack_ns,-0.024926
duisburg_taa_eco,synth_cells,7719
duisburg_taa_eco,timed_endpoints,21658
duisburg_taa_eco,wire_length_um,273235
taa_bank_tile,bench_capacity_samples_per_cycle,7.9902
taa_bank_tile,bench_cycles,70712
taa_bank_tile,bench_max_bank_wait_cycles,8
taa_bank_tile,bench_output_samples_per_cycle,3.4764
taa_bank_tile,bench_peak_samples_per_cycle,1.9971
taa_bank_tile,bench_sample_backlog_words,1
taa_bank_tile,cell_area_um2,4494.72
taa_bank_tile,core_area_um2,13580.2
taa_bank_tile,die_area_um2,13833.2
taa_bank_tile,excepted_endpoints,0
taa_bank_tile,exceptions,2
taa_bank_tile,hold_slack_ns,0.008145
taa_bank_tile,period_ns,0.943
taa_bank_tile,power_mw,62.272
taa_bank_tile,setup_slack_ns,0.008468
taa_bank_tile,synth_cells,15621
taa_bank_tile,timed_endpoints,31642
taa_bank_tile,wire_length_um,339477
taa_bank_tile_eco,bench_aging_write_cycles,2260
taa_bank_tile_eco,bench_capacity_samples_per_cycle,7.9902
taa_bank_tile_eco,bench_cycles,70712
taa_bank_tile_eco,bench_max_bank_wait_cycles,8
taa_bank_tile_eco,bench_output_samples_per_cycle,3.4764
taa_bank_tile_eco,bench_peak_samples_per_cycle,1.9971
taa_bank_tile_eco,bench_sample_backlog_words,1
taa_bank_tile_eco,bench_starved_wait_cycles,17
taa_bank_tile_eco,cell_area_um2,4643.02
taa_bank_tile_eco,core_area_um2,13580.2
taa_bank_tile_eco,die_area_um2,13833.2
taa_bank_tile_eco,excepted_endpoints,0
taa_bank_tile_eco,exceptions,2
taa_bank_tile_eco,hold_slack_ns,-0.026894
taa_bank_tile_eco,period_ns,0.943
taa_bank_tile_eco,power_mw,62.3565
taa_bank_tile_eco,setup_slack_ns,-0.000253
taa_bank_tile_eco,synth_cells,16765
taa_bank_tile_eco,timed_endpoints,31678
taa_bank_tile_eco,wire_length_um,348858
taa_extract,bench_capacity_samples_per_cycle,7.9902
taa_extract,bench_cycles,70712
taa_extract,bench_max_bank_wait_cycles,8
taa_extract,bench_output_samples_per_cycle,3.4764
taa_extract,bench_peak_samples_per_cycle,1.9971
taa_extract,bench_sample_backlog_words,1
taa_extract,cell_area_um2,9057.02
taa_extract,core_area_um2,12413.4
taa_extract,die_area_um2,12992.5
taa_extract,excepted_endpoints,0
taa_extract,exceptions,2
taa_extract,hold_slack_ns,-0.035053
taa_extract,period_ns,0.943
taa_extract,power_mw,11.9793
taa_extract,setup_slack_ns,-0.024512
taa_extract,synth_cells,37254
taa_extract,timed_endpoints,52992
taa_extract,wire_length_um,487506
