name,figure,value
dollarbird_vct,bench_miss_latency_cycles,9
dollarbird_vct,bench_miss_token_cycles,7
dollarbird_vct,bench_rx_flits_per_fclk_cycle,1
dollarbird_vct,bench_tag_accesses_per_cycle,1
dollarbird_vct,bench_tx_flits_per_fclk_cycle,1
dollarbird_vct,cell_area_um2,10523.5
dollarbird_vct,core_area_um2,42799.1
dollarbird_vct,die_area_um2,45124.3
dollarbird_vct,excepted_endpoints,1654
dollarbird_vct,exceptions,17
dollarbird_vct,hold_slack_ns,-0.015334
dollarbird_vct,max_delays_ns,1.176
dollarbird_vct,multicycles,-1
dollarbird_vct,period_ns,1.176
dollarbird_vct,power_mw,60.2777
dollarbird_vct,setup_slack_ns,-0.043934
dollarbird_vct,synth_cells,52376
dollarbird_vct,timed_endpoints,62350
dollarbird_vct,wire_length_um,655982
dollarbird_vct_eco1,bench_miss_latency_cycles,9
dollarbird_vct_eco1,bench_miss_token_cycles,7
dollarbird_vct_eco1,bench_rx_flits_per_fclk_cycle,1
dollarbird_vct_eco1,bench_tag_accesses_per_cycle,1
dollarbird_vct_eco1,bench_tx_flits_per_fclk_cycle,1
dollarbird_vct_eco1,cell_area_um2,10523.5
dollarbird_vct_eco1,core_area_um2,42799.1
dollarbird_vct_eco1,die_area_um2,45124.3
dollarbird_vct_eco1,excepted_endpoints,1654
dollarbird_vct_eco1,exceptions,17
dollarbird_vct_eco1,hold_slack_ns,-0.015334
dollarbird_vct_eco1,max_delays_ns,1.176
dollarbird_vct_eco1,multicycles,-1
dollarbird_vct_eco1,period_ns,1.176
dollarbird_vct_eco1,power_mw,60.2781
dollarbird_vct_eco1,setup_slack_ns,-0.043934
dollarbird_vct_eco1,synth_cells,52114
dollarbird_vct_eco1,timed_endpoints,62350
dollarbird_vct_eco1,wire_length_um,656243
