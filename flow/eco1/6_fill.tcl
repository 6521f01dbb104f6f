source [file join [file dirname [info script]] eco1.tcl]

read_eco_stage $::eco_dir/5_route.odb
set rules $::platform/rcx_patterns.rules

# FILL
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
check_supplies

# REPORTS
extract_parasitics -ext_model_file $rules -for_timing
report_clock_trunk $::eco_dir/6_fill.clock.rpt
report_corners $::eco_dir/6_fill
write_eco_stage 6_fill
