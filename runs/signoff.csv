name,figure,value
l2f_bank,bench_clean_sweep_cycles,526
l2f_bank,bench_credit_to_request_cycles,2
l2f_bank,bench_flush_cycles_per_line,2
l2f_bank,bench_snoop_latency_cycles,8
l2f_bank,cell_area_um2,2823.5
l2f_bank,core_area_um2,9976.92
l2f_bank,die_area_um2,10413.6
l2f_bank,excepted_endpoints,0
l2f_bank,exceptions,2
l2f_bank,hold_slack_ns,0.009751
l2f_bank,period_ns,0.941
l2f_bank,power_mw,23.3636
l2f_bank,setup_slack_ns,0.007817
l2f_bank,synth_cells,17528
l2f_bank,timed_endpoints,12720
l2f_bank,wire_length_um,135639
l2f_bank_repair,bench_clean_sweep_cycles,526
l2f_bank_repair,bench_credit_to_request_cycles,2
l2f_bank_repair,bench_flush_cycles_per_line,2
l2f_bank_repair,bench_snoop_latency_cycles,8
l2f_bank_repair,cell_area_um2,2825.18
l2f_bank_repair,core_area_um2,9976.92
l2f_bank_repair,die_area_um2,10413.6
l2f_bank_repair,excepted_endpoints,0
l2f_bank_repair,exceptions,1
l2f_bank_repair,hold_slack_ns,0.006189
l2f_bank_repair,period_ns,0.941
l2f_bank_repair,power_mw,14.2678
l2f_bank_repair,setup_slack_ns,0.007677
l2f_bank_repair,synth_cells,17310
l2f_bank_repair,timed_endpoints,15844
l2f_bank_repair,wire_length_um,135984
l2f_bank_sram_cg,bench_clean_sweep_cycles,526
l2f_bank_sram_cg,bench_credit_to_request_cycles,2
l2f_bank_sram_cg,bench_flush_cycles_per_line,2
l2f_bank_sram_cg,bench_snoop_latency_cycles,8
l2f_bank_sram_cg,cell_area_um2,2825.18
l2f_bank_sram_cg,core_area_um2,9976.92
l2f_bank_sram_cg,die_area_um2,10413.6
l2f_bank_sram_cg,excepted_endpoints,0
l2f_bank_sram_cg,exceptions,2
l2f_bank_sram_cg,hold_slack_ns,0.006189
l2f_bank_sram_cg,period_ns,0.941
l2f_bank_sram_cg,power_mw,14.2678
l2f_bank_sram_cg,setup_slack_ns,0.007677
l2f_bank_sram_cg,synth_cells,17310
l2f_bank_sram_cg,timed_endpoints,12728
l2f_bank_sram_cg,wire_length_um,135984
l2f_top,bench_clean_sweep_cycles,526
l2f_top,bench_credit_to_request_cycles,2
l2f_top,bench_flush_cycles_per_line,2
l2f_top,bench_snoop_latency_cycles,8
l2f_top,cell_area_um2,4042.96
l2f_top,core_area_um2,108335
l2f_top,die_area_um2,109849
l2f_top,excepted_endpoints,0
l2f_top,exceptions,2
l2f_top,hold_slack_ns,0.005683
l2f_top,period_ns,0.941
l2f_top,power_mw,198.004
l2f_top,setup_slack_ns,0.006436
l2f_top,synth_cells,25342
l2f_top,timed_endpoints,15804
l2f_top,wire_length_um,361818
l2f_top_repair,bench_clean_sweep_cycles,526
l2f_top_repair,bench_credit_to_request_cycles,2
l2f_top_repair,bench_flush_cycles_per_line,2
l2f_top_repair,bench_snoop_latency_cycles,8
l2f_top_repair,cell_area_um2,4629.97
l2f_top_repair,core_area_um2,108335
l2f_top_repair,die_area_um2,109849
l2f_top_repair,excepted_endpoints,0
l2f_top_repair,exceptions,1
l2f_top_repair,hold_slack_ns,0.006991
l2f_top_repair,period_ns,0.941
l2f_top_repair,power_mw,126.461
l2f_top_repair,setup_slack_ns,0.004523
l2f_top_repair,synth_cells,29636
l2f_top_repair,timed_endpoints,21525
l2f_top_repair,wire_length_um,397539
l2f_top_sram_cg,bench_clean_sweep_cycles,526
l2f_top_sram_cg,bench_credit_to_request_cycles,2
l2f_top_sram_cg,bench_flush_cycles_per_line,2
l2f_top_sram_cg,bench_snoop_latency_cycles,8
l2f_top_sram_cg,cell_area_um2,4042.96
l2f_top_sram_cg,core_area_um2,108335
l2f_top_sram_cg,die_area_um2,109849
l2f_top_sram_cg,excepted_endpoints,0
l2f_top_sram_cg,exceptions,2
l2f_top_sram_cg,hold_slack_ns,0.005681
l2f_top_sram_cg,period_ns,0.941
l2f_top_sram_cg,power_mw,125.241
l2f_top_sram_cg,setup_slack_ns,0.006435
l2f_top_sram_cg,synth_cells,25635
l2f_top_sram_cg,timed_endpoints,15808
l2f_top_sram_cg,wire_length_um,362286
l2f_top_wb_sent,bench_clean_sweep_cycles,526
l2f_top_wb_sent,bench_credit_to_request_cycles,2
l2f_top_wb_sent,bench_flush_cycles_per_line,2
l2f_top_wb_sent,bench_snoop_latency_cycles,8
l2f_top_wb_sent,cell_area_um2,4042.96
l2f_top_wb_sent,core_area_um2,108335
l2f_top_wb_sent,die_area_um2,109849
l2f_top_wb_sent,excepted_endpoints,0
l2f_top_wb_sent,exceptions,2
l2f_top_wb_sent,hold_slack_ns,0.005681
l2f_top_wb_sent,period_ns,0.941
l2f_top_wb_sent,power_mw,198.008
l2f_top_wb_sent,setup_slack_ns,0.006435
l2f_top_wb_sent,synth_cells,25635
l2f_top_wb_sent,timed_endpoints,15808
l2f_top_wb_sent,wire_length_um,362286
