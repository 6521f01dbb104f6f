set previous_checkpoint $::env(PART_ROUTE)/6_cts.odb
source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set reports $::env(PART_ROUTE)/7_grt

# GLOBAL ROUTE
# Signals stay on M2 to M6, so that nothing of the partition reaches the
# top's M7. The clock keeps to the upper layers, as the tree's estimates
# assumed.
set_routing_layers -signal $::env(PART_ROUTING_LAYERS) -clock $::env(PART_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(PART_ROUTING_LAYERS) $::env(PART_GRT_ADJUSTMENT)
global_route -congestion_report_file $reports.congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(PART_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(PART_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt
check_placement -verbose
check_supplies $block
check_constrained

# REPORTS
estimate_parasitics -global_routing
report_stage $reports

# CHECKPOINT
write_db $::env(PART_ROUTE)/7_grt.odb
write_def $::env(PART_ROUTE)/7_grt.def
