source [file join [file dirname [info script]] corners.tcl]

read_checkpoint $::env(TOP_ROUTE_DIR)/8_drt.odb
set folder $::env(TOP_ROUTE_DIR)

# FILL
# Every free site of the rows gets a filler, so that the wells run through.
# The fillers have no signal pins, so the routing stays as it is.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
check_supplies

write_checkpoint $folder 9_fill
