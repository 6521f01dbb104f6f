set previous_checkpoint $::env(PART_ROUTE)/8_drt.odb
source [file join [file dirname [info script]] load_corners.tcl]

# FILL
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires.
filler_placement $::env(PART_FILLERS)
check_placement -verbose
check_supplies $block

# CHECKPOINT
write_db $::env(PART_ROUTE)/9_fill.odb
write_def $::env(PART_ROUTE)/9_fill.def
