name,figure,value
distinct_filter,bench_rows_per_cycle,3.28
distinct_filter,bench_workload_end_ns,3677.4
distinct_filter,bench_workload_start_ns,199.4
distinct_filter,cell_area_um2,9474
distinct_filter,core_area_um2,69495
distinct_filter,die_area_um2,70808.4
distinct_filter,excepted_endpoints,992
distinct_filter,exceptions,21
distinct_filter,hold_slack_ns,0.000914
distinct_filter,max_delays_ns,0.938
distinct_filter,period_ns,0.938
distinct_filter,power_mw,201.753
distinct_filter,setup_slack_ns,-0.023601
distinct_filter,synth_cells,40623
distinct_filter,timed_endpoints,51445
distinct_filter,wire_length_um,649501
fingerprint_bank,bench_rows_per_cycle,3.28
fingerprint_bank,bench_workload_end_ns,3677.4
fingerprint_bank,bench_workload_start_ns,199.4
fingerprint_bank,cell_area_um2,4728.85
fingerprint_bank,core_area_um2,8510.52
fingerprint_bank,die_area_um2,8917.83
fingerprint_bank,excepted_endpoints,0
fingerprint_bank,exceptions,4
fingerprint_bank,hold_slack_ns,0.006101
fingerprint_bank,period_ns,0.938
fingerprint_bank,power_mw,14.7275
fingerprint_bank,setup_slack_ns,0.000314
fingerprint_bank,synth_cells,25618
fingerprint_bank,timed_endpoints,27386
fingerprint_bank,wire_length_um,218339
verify_store,cell_area_um2,1592.66
verify_store,core_area_um2,11013.7
verify_store,die_area_um2,11515.2
verify_store,excepted_endpoints,0
verify_store,exceptions,4
verify_store,hold_slack_ns,0.005491
verify_store,period_ns,0.938
verify_store,power_mw,125.675
verify_store,setup_slack_ns,0.025024
verify_store,synth_cells,6891
verify_store,timed_endpoints,12134
verify_store,wire_length_um,106794
