name,figure,value
palila_ttd,bench_power_from_ns,6089
palila_ttd,bench_power_to_ns,12841
palila_ttd,bench_refresh_cycles,373
palila_ttd,bench_strobe_cycles,4
palila_ttd,cell_area_um2,1206.67
palila_ttd,core_area_um2,114472
palila_ttd,die_area_um2,116735
palila_ttd,excepted_endpoints,0
palila_ttd,exceptions,2
palila_ttd,hold_slack_ns,0.0062
palila_ttd,period_ns,0.833334
palila_ttd,power_mw,208.491
palila_ttd,setup_slack_ns,0.015592
palila_ttd,synth_cells,4657
palila_ttd,timed_endpoints,7652
palila_ttd,wire_length_um,188111
ttd_partition,bench_power_from_ns,6089
ttd_partition,bench_power_to_ns,12841
ttd_partition,bench_refresh_cycles,373
ttd_partition,bench_strobe_cycles,4
ttd_partition,cell_area_um2,3479.46
ttd_partition,core_area_um2,10480.8
ttd_partition,die_area_um2,11010.8
ttd_partition,excepted_endpoints,0
ttd_partition,exceptions,2
ttd_partition,hold_slack_ns,0.008548
ttd_partition,period_ns,0.833334
ttd_partition,power_mw,25.4223
ttd_partition,setup_slack_ns,0.025007
ttd_partition,synth_cells,19272
ttd_partition,timed_endpoints,19174
ttd_partition,wire_length_um,105299
