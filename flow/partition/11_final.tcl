set previous_checkpoint $::env(PART_ROUTE)/10_eco.odb
source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set final $::env(PART_FINAL)

# HAND-OFF FILES
write_db $final/11_final.odb
write_def $final/ttd_partition.def
write_verilog -remove_cells $::env(PART_PHYSICAL_CELLS) $final/ttd_partition.v
check_placement -verbose
check_supplies $block
check_constrained

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/ttd_partition.spef
read_spef $final/ttd_partition.spef

# REPORTS
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 > $final/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 > $final/hold_$corner.rpt
}
report_clock_latency -corner slow > $final/clock.rpt
report_clock_latency -corner fast >> $final/clock.rpt
report_clock_skew -corner slow >> $final/clock.rpt
report_clock_skew -corner fast >> $final/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/drv.rpt
report_gate_enables $final/gating.rpt
report_gate_places $block $final/gates.rpt
report_design_area
foreach corner {slow fast} {
    puts "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_tns
