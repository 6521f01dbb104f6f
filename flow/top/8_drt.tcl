source [file join [file dirname [info script]] corners.tcl]

read_checkpoint $::env(TOP_ROUTE_DIR)/7_grt.odb
set ::clock_tree_built 1
read_constraints
set folder $::env(TOP_ROUTE_DIR)

# DETAILED ROUTE
# The guides are made again from the stored global routes, then every net is
# routed on the tracks. Markers that the router leaves are mended once, and
# the stage fails on any that remain.
global_route
detailed_route -output_drc $folder/8_drt.drc.rpt -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
set markers [finish_route]
if {$markers > 0} {
  error "$markers routing markers are left, see $folder/8_drt.drc.rpt"
}
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_clock_trunk $folder/8_drt.clock.rpt
report_corners $folder/8_drt
write_checkpoint $folder 8_drt
