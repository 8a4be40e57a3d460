name,figure,value
fmc_bank,bench_bank_hit_interval_cycles,2.49
fmc_bank,bench_bist_cycles,2641
fmc_bank,bench_hit_interval_cycles,2
fmc_bank,bench_hit_latency_cycles,9
fmc_bank,cell_area_um2,5353.57
fmc_bank,core_area_um2,19766.7
fmc_bank,die_area_um2,19958.4
fmc_bank,excepted_endpoints,0
fmc_bank,exceptions,3
fmc_bank,hold_slack_ns,0.009735
fmc_bank,period_ns,1
fmc_bank,power_mw,53.9209
fmc_bank,setup_slack_ns,0.011554
fmc_bank,synth_cells,33876
fmc_bank,timed_endpoints,39248
fmc_bank,wire_length_um,374006
fmc_top,bench_bank_hit_interval_cycles,2.49
fmc_top,bench_bist_cycles,2641
fmc_top,bench_hit_interval_cycles,2
fmc_top,bench_hit_latency_cycles,9
fmc_top,cell_area_um2,5528.47
fmc_top,core_area_um2,146409
fmc_top,die_area_um2,147647
fmc_top,excepted_endpoints,310
fmc_top,exceptions,12
fmc_top,hold_slack_ns,0.002538
fmc_top,max_delays_ns,1
fmc_top,period_ns,1
fmc_top,power_mw,257.647
fmc_top,setup_slack_ns,0.005941
fmc_top,synth_cells,20027
fmc_top,timed_endpoints,43811
fmc_top,wire_length_um,1.12982e+06
