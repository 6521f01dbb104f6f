source [file join [file dirname [info script]] eco1.tcl]

read_eco_stage $::eco_dir/4_repair.odb
set rules $::platform/rcx_patterns.rules

# INCREMENTAL ROUTE
# Only the nets that the repair changed lose their wires; the router then
# routes every net without one.
global_route -start_incremental
destroy_wires [read_net_list $::eco_dir/4_repair.nets]
global_route -end_incremental
detailed_route -output_drc $::eco_dir/5_route.drc.rpt -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
check_markers $::eco_dir/5_route.drc.rpt

# REPORTS
extract_parasitics -ext_model_file $rules -for_timing
report_corners $::eco_dir/5_route
write_eco_stage 5_route
