set previous_stage 4_gpl
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PART_SDC)
set reports $::env(PART_PLACE)/5_dpl

# DESIGN RULES
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
if {[info exists ::env(PART_SPARE_GROUPS)]} {
    source [file join [file dirname [info script]] .. spares.tcl]
    fix_spares $block
}

# SETUP
# Clocks are still ideal here, so only setup is repaired. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PART_SETUP_MARGIN)
detailed_placement
check_placement -verbose
check_supplies $block
check_constrained

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $reports.setup.rpt
report_tns >> $reports.setup.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 >> $reports.setup.rpt
report_worst_slack -min > $reports.hold.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 >> $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# CHECKPOINT
write_db $::env(PART_PLACE)/5_dpl.odb
write_def $::env(PART_PLACE)/5_dpl.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(PART_PLACE)/5_dpl.v
