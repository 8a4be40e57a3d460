name,figure,value
fmc_bank,bench_bank_hit_interval_cycles,2
fmc_bank,bench_bist_cycles,2641
fmc_bank,bench_hit_interval_cycles,2
fmc_bank,bench_hit_latency_cycles,8
fmc_bank,cell_area_um2,5027.77
fmc_bank,core_area_um2,19386.6
fmc_bank,die_area_um2,19578.2
fmc_bank,excepted_endpoints,0
fmc_bank,exceptions,3
fmc_bank,hold_slack_ns,0.006208
fmc_bank,period_ns,1
fmc_bank,power_mw,52.4595
fmc_bank,setup_slack_ns,0.010041
fmc_bank,synth_cells,33587
fmc_bank,timed_endpoints,36092
fmc_bank,wire_length_um,342492
