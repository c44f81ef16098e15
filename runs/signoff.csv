name,figure,value
propus_bme,bench_cycles_per_block,96
propus_bme,bench_latency_cycles,109
propus_bme,cell_area_um2,8968.26
propus_bme,core_area_um2,47812
propus_bme,die_area_um2,50191.9
propus_bme,excepted_endpoints,26904
propus_bme,exceptions,19
propus_bme,hold_slack_ns,0.007346
propus_bme,max_delays_ns,10.909
propus_bme,multicycles,3
propus_bme,period_ns,0.909
propus_bme,power_mw,116.353
propus_bme,setup_slack_ns,0.024104
propus_bme,synth_cells,46583
propus_bme,timed_endpoints,92758
propus_bme,wire_length_um,602837
propus_bme_eco,bench_cycles_per_block,96
propus_bme_eco,bench_latency_cycles,109
propus_bme_eco,cell_area_um2,8977.81
propus_bme_eco,core_area_um2,47812
propus_bme_eco,die_area_um2,50191.9
propus_bme_eco,excepted_endpoints,26238
propus_bme_eco,exceptions,14
propus_bme_eco,hold_slack_ns,0.002805
propus_bme_eco,max_delays_ns,10.909
propus_bme_eco,period_ns,0.909
propus_bme_eco,power_mw,116.366
propus_bme_eco,setup_slack_ns,0.02412
propus_bme_eco,synth_cells,46575
propus_bme_eco,timed_endpoints,92759
propus_bme_eco,wire_length_um,613896
propus_bme_handshake,bench_bank_0_0_enabled_cycles,751
propus_bme_handshake,bench_bank_0_1_enabled_cycles,714
propus_bme_handshake,bench_bank_0_2_enabled_cycles,709
propus_bme_handshake,bench_bank_0_3_enabled_cycles,723
propus_bme_handshake,bench_bank_0_4_enabled_cycles,740
propus_bme_handshake,bench_bank_1_0_enabled_cycles,751
propus_bme_handshake,bench_bank_1_1_enabled_cycles,714
propus_bme_handshake,bench_bank_1_2_enabled_cycles,709
propus_bme_handshake,bench_bank_1_3_enabled_cycles,723
propus_bme_handshake,bench_bank_1_4_enabled_cycles,740
propus_bme_handshake,bench_core_cycles,3290
propus_bme_handshake,bench_cycles_per_block,96
propus_bme_handshake,bench_latency_cycles,109
propus_bme_handshake,bench_steady_end_ns,2622.92
propus_bme_handshake,bench_steady_start_ns,964.903
propus_bme_handshake,cell_area_um2,8983.39
propus_bme_handshake,core_area_um2,47812
propus_bme_handshake,die_area_um2,50191.9
propus_bme_handshake,excepted_endpoints,26258
propus_bme_handshake,exceptions,14
propus_bme_handshake,hold_slack_ns,0.002806
propus_bme_handshake,max_delays_ns,10.909
propus_bme_handshake,period_ns,0.909
propus_bme_handshake,power_mw,106.309
propus_bme_handshake,setup_slack_ns,0.024256
propus_bme_handshake,synth_cells,46464
propus_bme_handshake,timed_endpoints,92799
propus_bme_handshake,wire_length_um,614792
propus_bme_power,bench_bank_0_0_enabled_cycles,751
propus_bme_power,bench_bank_0_1_enabled_cycles,714
propus_bme_power,bench_bank_0_2_enabled_cycles,709
propus_bme_power,bench_bank_0_3_enabled_cycles,723
propus_bme_power,bench_bank_0_4_enabled_cycles,740
propus_bme_power,bench_bank_1_0_enabled_cycles,751
propus_bme_power,bench_bank_1_1_enabled_cycles,714
propus_bme_power,bench_bank_1_2_enabled_cycles,709
propus_bme_power,bench_bank_1_3_enabled_cycles,723
propus_bme_power,bench_bank_1_4_enabled_cycles,740
propus_bme_power,bench_core_cycles,3290
propus_bme_power,bench_cycles_per_block,96
propus_bme_power,bench_latency_cycles,109
propus_bme_power,bench_steady_end_ns,2622.92
propus_bme_power,bench_steady_start_ns,964.903
propus_bme_power,cell_area_um2,8983.23
propus_bme_power,core_area_um2,47812
propus_bme_power,die_area_um2,50191.9
propus_bme_power,excepted_endpoints,26258
propus_bme_power,exceptions,14
propus_bme_power,hold_slack_ns,0.002806
propus_bme_power,max_delays_ns,10.909
propus_bme_power,period_ns,0.909
propus_bme_power,power_mw,106.309
propus_bme_power,setup_slack_ns,0.024256
propus_bme_power,synth_cells,46601
propus_bme_power,timed_endpoints,92799
propus_bme_power,wire_length_um,614691
