name,figure,value
coconut_ine,bench_busy_end_ns,103225
coconut_ine,bench_busy_start_ns,42527.5
coconut_ine,bench_latency_cycles,17
coconut_ine,bench_pass_cycles,913
coconut_ine,bench_quiet_end_ns,174047
coconut_ine,bench_quiet_start_ns,134049
coconut_ine,bench_symbol_cycles,3642
coconut_ine,cell_area_um2,941931
coconut_ine,core_area_um2,2.8325e+06
coconut_ine,die_area_um2,2.99572e+06
coconut_ine,excepted_endpoints,8
coconut_ine,exceptions,6
coconut_ine,hold_slack_ns,0.05879
coconut_ine,max_delays_ns,8.333
coconut_ine,period_ns,8.333
coconut_ine,power_mw,17.9011
coconut_ine,setup_slack_ns,0.690831
coconut_ine,synth_cells,49820
coconut_ine,timed_endpoints,44998
coconut_ine,wire_length_um,3.00093e+06
coconut_ine_132mhz,bench_busy_end_ns,93847.7
coconut_ine_132mhz,bench_busy_start_ns,38664.1
coconut_ine_132mhz,bench_latency_cycles,17
coconut_ine_132mhz,bench_pass_cycles,913
coconut_ine_132mhz,bench_quiet_end_ns,158236
coconut_ine_132mhz,bench_quiet_start_ns,121871
coconut_ine_132mhz,bench_symbol_cycles,3642
coconut_ine_132mhz,cell_area_um2,940316
coconut_ine_132mhz,core_area_um2,2.8325e+06
coconut_ine_132mhz,die_area_um2,2.99572e+06
coconut_ine_132mhz,excepted_endpoints,8
coconut_ine_132mhz,exceptions,6
coconut_ine_132mhz,hold_slack_ns,0.047979
coconut_ine_132mhz,max_delays_ns,7.576
coconut_ine_132mhz,period_ns,7.576
coconut_ine_132mhz,power_mw,19.863
coconut_ine_132mhz,setup_slack_ns,0.468237
coconut_ine_132mhz,synth_cells,50071
coconut_ine_132mhz,timed_endpoints,44998
coconut_ine_132mhz,wire_length_um,2.94075e+06
coconut_ine_compact,bench_busy_end_ns,103225
coconut_ine_compact,bench_busy_start_ns,42527.5
coconut_ine_compact,bench_latency_cycles,17
coconut_ine_compact,bench_pass_cycles,913
coconut_ine_compact,bench_quiet_end_ns,174047
coconut_ine_compact,bench_quiet_start_ns,134049
coconut_ine_compact,bench_symbol_cycles,3642
coconut_ine_compact,cell_area_um2,957120
coconut_ine_compact,core_area_um2,2.26843e+06
coconut_ine_compact,die_area_um2,2.41474e+06
coconut_ine_compact,excepted_endpoints,8
coconut_ine_compact,exceptions,6
coconut_ine_compact,hold_slack_ns,0.060457
coconut_ine_compact,max_delays_ns,8.333
coconut_ine_compact,period_ns,8.333
coconut_ine_compact,power_mw,18.156
coconut_ine_compact,setup_slack_ns,0.892253
coconut_ine_compact,synth_cells,49820
coconut_ine_compact,timed_endpoints,45298
coconut_ine_compact,wire_length_um,2.86599e+06
coconut_ine_compact_eco,bench_busy_end_ns,103225
coconut_ine_compact_eco,bench_busy_start_ns,42527.5
coconut_ine_compact_eco,bench_latency_cycles,17
coconut_ine_compact_eco,bench_pass_cycles,913
coconut_ine_compact_eco,bench_quiet_end_ns,174047
coconut_ine_compact_eco,bench_quiet_start_ns,134049
coconut_ine_compact_eco,bench_symbol_cycles,3642
coconut_ine_compact_eco,cell_area_um2,957120
coconut_ine_compact_eco,core_area_um2,2.26843e+06
coconut_ine_compact_eco,die_area_um2,2.41474e+06
coconut_ine_compact_eco,excepted_endpoints,8
coconut_ine_compact_eco,exceptions,6
coconut_ine_compact_eco,hold_slack_ns,0.060464
coconut_ine_compact_eco,max_delays_ns,8.333
coconut_ine_compact_eco,period_ns,8.333
coconut_ine_compact_eco,power_mw,18.1602
coconut_ine_compact_eco,setup_slack_ns,0.892253
coconut_ine_compact_eco,synth_cells,49904
coconut_ine_compact_eco,timed_endpoints,45316
coconut_ine_compact_eco,wire_length_um,2.87963e+06
coconut_ine_eco,bench_busy_end_ns,103225
coconut_ine_eco,bench_busy_start_ns,42527.5
coconut_ine_eco,bench_latency_cycles,17
coconut_ine_eco,bench_pass_cycles,913
coconut_ine_eco,bench_quiet_end_ns,174047
coconut_ine_eco,bench_quiet_start_ns,134049
coconut_ine_eco,bench_symbol_cycles,3642
coconut_ine_eco,cell_area_um2,943648
coconut_ine_eco,core_area_um2,2.8325e+06
coconut_ine_eco,die_area_um2,2.99572e+06
coconut_ine_eco,eco_cells_added_or_moved,96
coconut_ine_eco,excepted_endpoints,8
coconut_ine_eco,exceptions,6
coconut_ine_eco,hold_slack_ns,0.05879
coconut_ine_eco,max_delays_ns,8.333
coconut_ine_eco,period_ns,8.333
coconut_ine_eco,power_mw,17.908
coconut_ine_eco,setup_slack_ns,0.619377
coconut_ine_eco,synth_cells,49904
coconut_ine_eco,timed_endpoints,45052
coconut_ine_eco,wire_length_um,3.02065e+06
coconut_ine_lp,bench_busy_end_ns,103225
coconut_ine_lp,bench_busy_start_ns,42527.5
coconut_ine_lp,bench_latency_cycles,17
coconut_ine_lp,bench_pass_cycles,913
coconut_ine_lp,bench_quiet_end_ns,174047
coconut_ine_lp,bench_quiet_start_ns,134049
coconut_ine_lp,bench_symbol_cycles,3642
coconut_ine_lp,cell_area_um2,947619
coconut_ine_lp,core_area_um2,2.8325e+06
coconut_ine_lp,die_area_um2,2.99572e+06
coconut_ine_lp,excepted_endpoints,8
coconut_ine_lp,exceptions,6
coconut_ine_lp,hold_slack_ns,0.058812
coconut_ine_lp,max_delays_ns,8.333
coconut_ine_lp,period_ns,8.333
coconut_ine_lp,power_mw,14.863
coconut_ine_lp,setup_slack_ns,0.884057
coconut_ine_lp,synth_cells,49467
coconut_ine_lp,timed_endpoints,45126
coconut_ine_lp,wire_length_um,2.99e+06
coconut_ine_sram64,bench_busy_end_ns,103225
coconut_ine_sram64,bench_busy_start_ns,42527.5
coconut_ine_sram64,bench_latency_cycles,17
coconut_ine_sram64,bench_pass_cycles,913
coconut_ine_sram64,bench_quiet_end_ns,174047
coconut_ine_sram64,bench_quiet_start_ns,134049
coconut_ine_sram64,bench_symbol_cycles,3642
coconut_ine_sram64,cell_area_um2,950786
coconut_ine_sram64,core_area_um2,2.78429e+06
coconut_ine_sram64,die_area_um2,2.94614e+06
coconut_ine_sram64,excepted_endpoints,8
coconut_ine_sram64,exceptions,6
coconut_ine_sram64,hold_slack_ns,0.047237
coconut_ine_sram64,max_delays_ns,8.333
coconut_ine_sram64,period_ns,8.333
coconut_ine_sram64,power_mw,14.8504
coconut_ine_sram64,setup_slack_ns,0.818579
coconut_ine_sram64,synth_cells,50660
coconut_ine_sram64,timed_endpoints,46016
coconut_ine_sram64,wire_length_um,3.03765e+06
