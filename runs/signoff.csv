name,figure,value
fmc_bank,bench_bank_hit_interval_cycles,2.49
fmc_bank,bench_bist_cycles,2641
fmc_bank,bench_hit_interval_cycles,2
fmc_bank,bench_hit_latency_cycles,9
fmc_bank,cell_area_um2,5267.32
fmc_bank,core_area_um2,19766.7
fmc_bank,die_area_um2,19958.4
fmc_bank,excepted_endpoints,0
fmc_bank,exceptions,3
fmc_bank,hold_slack_ns,0.009559
fmc_bank,period_ns,1
fmc_bank,power_mw,53.8905
fmc_bank,setup_slack_ns,0.009134
fmc_bank,synth_cells,33450
fmc_bank,timed_endpoints,39248
fmc_bank,wire_length_um,369856
