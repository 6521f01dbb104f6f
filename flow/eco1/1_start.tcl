source [file join [file dirname [info script]] eco1.tcl]

# START
# Release 1.0's routed top before extraction, so that it still holds the
# router's patches. The fillers make way for the new cells and come back
# after routing.
read_eco_stage $::env(TOP_ROUTE_DIR)/10_eco.odb
remove_fillers
write_net_list $::eco_dir/1_start.cells [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
report_corners $::eco_dir/1_start
write_eco_stage 1_start
