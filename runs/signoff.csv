name,figure,value
dollarbird_vct,bench_miss_latency_cycles,9
dollarbird_vct,bench_miss_token_cycles,7
dollarbird_vct,bench_rx_flits_per_fclk_cycle,1
dollarbird_vct,bench_tag_accesses_per_cycle,1
dollarbird_vct,bench_tx_flits_per_fclk_cycle,1
dollarbird_vct,cell_area_um2,10205.9
dollarbird_vct,core_area_um2,42702
dollarbird_vct,die_area_um2,45024.9
dollarbird_vct,excepted_endpoints,1670
dollarbird_vct,exceptions,17
dollarbird_vct,hold_slack_ns,-0.090912
dollarbird_vct,max_delays_ns,1.176
dollarbird_vct,multicycles,-1
dollarbird_vct,period_ns,1.176
dollarbird_vct,power_mw,59.8166
dollarbird_vct,setup_slack_ns,-0.049475
dollarbird_vct,synth_cells,51791
dollarbird_vct,timed_endpoints,62139
dollarbird_vct,wire_length_um,626335
