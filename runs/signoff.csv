name,figure,value
taa_bank_tile,bench_capacity_samples_per_cycle,7.9902
taa_bank_tile,bench_cycles,70712
taa_bank_tile,bench_max_bank_wait_cycles,8
taa_bank_tile,bench_output_samples_per_cycle,3.4764
taa_bank_tile,bench_peak_samples_per_cycle,1.9971
taa_bank_tile,bench_sample_backlog_words,1
taa_bank_tile,cell_area_um2,4619.16
taa_bank_tile,core_area_um2,13580.2
taa_bank_tile,die_area_um2,13833.2
taa_bank_tile,excepted_endpoints,0
taa_bank_tile,exceptions,2
taa_bank_tile,hold_slack_ns,-0.171925
taa_bank_tile,period_ns,0.943
taa_bank_tile,power_mw,62.346
taa_bank_tile,setup_slack_ns,-0.570602
taa_bank_tile,synth_cells,15621
taa_bank_tile,timed_endpoints,31358
taa_bank_tile,wire_length_um,355299
