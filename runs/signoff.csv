name,figure,value
palila_ttd,bench_power_from_ns,6089
palila_ttd,bench_power_to_ns,12841
palila_ttd,bench_refresh_cycles,373
palila_ttd,bench_strobe_cycles,4
palila_ttd,cell_area_um2,1284.69
palila_ttd,core_area_um2,116960
palila_ttd,die_area_um2,119230
palila_ttd,excepted_endpoints,0
palila_ttd,exceptions,1
palila_ttd,hold_slack_ns,0.017817
palila_ttd,period_ns,0.833334
palila_ttd,power_mw,102.372
palila_ttd,setup_slack_ns,0.027461
palila_ttd,synth_cells,4657
palila_ttd,timed_endpoints,9016
palila_ttd,wire_length_um,198877
palila_ttd_eco1,bench_power_from_ns,6089
palila_ttd_eco1,bench_power_to_ns,12841
palila_ttd_eco1,bench_refresh_cycles,373
palila_ttd_eco1,bench_strobe_cycles,4
palila_ttd_eco1,cell_area_um2,1294.08
palila_ttd_eco1,core_area_um2,116960
palila_ttd_eco1,die_area_um2,119230
palila_ttd_eco1,excepted_endpoints,0
palila_ttd_eco1,exceptions,1
palila_ttd_eco1,hold_slack_ns,0.016422
palila_ttd_eco1,period_ns,0.833334
palila_ttd_eco1,power_mw,102.396
palila_ttd_eco1,setup_slack_ns,0.012698
palila_ttd_eco1,synth_cells,4655
palila_ttd_eco1,timed_endpoints,9061
palila_ttd_eco1,wire_length_um,201875
palila_ttd_fast,bench_power_from_ns,5213
palila_ttd_fast,bench_power_to_ns,11011
palila_ttd_fast,bench_refresh_cycles,375
palila_ttd_fast,bench_strobe_cycles,4
palila_ttd_fast,cell_area_um2,1541.11
palila_ttd_fast,core_area_um2,116960
palila_ttd_fast,die_area_um2,119230
palila_ttd_fast,excepted_endpoints,0
palila_ttd_fast,exceptions,1
palila_ttd_fast,hold_slack_ns,0.014829
palila_ttd_fast,period_ns,0.714286
palila_ttd_fast,power_mw,125.523
palila_ttd_fast,setup_slack_ns,0.016034
palila_ttd_fast,synth_cells,4807
palila_ttd_fast,timed_endpoints,9336
palila_ttd_fast,wire_length_um,198443
palila_ttd_fast_eco2,bench_power_from_ns,5213
palila_ttd_fast_eco2,bench_power_to_ns,11011
palila_ttd_fast_eco2,bench_refresh_cycles,375
palila_ttd_fast_eco2,bench_strobe_cycles,4
palila_ttd_fast_eco2,cell_area_um2,1541.11
palila_ttd_fast_eco2,core_area_um2,116960
palila_ttd_fast_eco2,die_area_um2,119230
palila_ttd_fast_eco2,excepted_endpoints,0
palila_ttd_fast_eco2,exceptions,1
palila_ttd_fast_eco2,hold_slack_ns,0.014832
palila_ttd_fast_eco2,period_ns,0.714286
palila_ttd_fast_eco2,power_mw,125.525
palila_ttd_fast_eco2,setup_slack_ns,0.016034
palila_ttd_fast_eco2,synth_cells,4750
palila_ttd_fast_eco2,timed_endpoints,9336
palila_ttd_fast_eco2,wire_length_um,199078
ttd_partition,bench_power_from_ns,6089
ttd_partition,bench_power_to_ns,12841
ttd_partition,bench_refresh_cycles,373
ttd_partition,bench_strobe_cycles,4
ttd_partition,cell_area_um2,3277.58
ttd_partition,core_area_um2,10480.8
ttd_partition,die_area_um2,11010.8
ttd_partition,excepted_endpoints,0
ttd_partition,exceptions,1
ttd_partition,hold_slack_ns,0.009762
ttd_partition,period_ns,0.833334
ttd_partition,power_mw,12.1186
ttd_partition,setup_slack_ns,0.02534
ttd_partition,synth_cells,17836
ttd_partition,timed_endpoints,23913
ttd_partition,wire_length_um,96802.9
ttd_partition_fast,bench_power_from_ns,5213
ttd_partition_fast,bench_power_to_ns,11011
ttd_partition_fast,bench_refresh_cycles,375
ttd_partition_fast,bench_strobe_cycles,4
ttd_partition_fast,cell_area_um2,3523.01
ttd_partition_fast,core_area_um2,10480.8
ttd_partition_fast,die_area_um2,11010.8
ttd_partition_fast,excepted_endpoints,0
ttd_partition_fast,exceptions,1
ttd_partition_fast,hold_slack_ns,0.009543
ttd_partition_fast,period_ns,0.714286
ttd_partition_fast,power_mw,14.7887
ttd_partition_fast,setup_slack_ns,0.029363
ttd_partition_fast,synth_cells,17598
ttd_partition_fast,timed_endpoints,27552
ttd_partition_fast,wire_length_um,101480
