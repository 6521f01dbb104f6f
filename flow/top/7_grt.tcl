source [file join [file dirname [info script]] corners.tcl]

read_checkpoint $::env(TOP_CTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_constraints
set folder $::env(TOP_ROUTE_DIR)
file mkdir $folder

# GLOBAL ROUTE
global_route -congestion_report_file $folder/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# TAP BALANCE AND REPAIR
# The trunk came out slower on its global routes than in the placement's
# estimate, so the register taps are balanced again before the repairs.
# Both run inside an incremental session, so only the nets that they touch
# are routed again.
global_route -start_incremental
unset_dont_touch [get_cells clock_tap_*]
unset_dont_touch [get_nets clock_tap_*]
balance_taps {estimate_parasitics -global_routing}
detailed_placement
set_dont_touch [trunk_cells]
set_dont_touch [trunk_nets]
repair_design
repair_timing -setup -skip_size_down -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $folder/7_grt.congestion.rpt
check_placement -verbose
check_supplies
check_constrained

# REPORTS
estimate_parasitics -global_routing
report_clock_trunk $folder/7_grt.clock.rpt
report_corners $folder/7_grt
write_checkpoint $folder 7_grt
