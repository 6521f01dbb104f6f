set previous_checkpoint $::env(PART_ROUTE)/7_grt.odb
source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set reports $::env(PART_ROUTE)/8_drt

# DETAILED ROUTE
set_routing_layers -signal $::env(PART_ROUTING_LAYERS) -clock $::env(PART_CLOCK_LAYERS)
lassign [split $::env(PART_ROUTING_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::env(PART_DRT_ITERATIONS) -verbose 1

check_route_markers $reports.drc.rpt
check_supplies $block

# CHECKPOINT
# Written before extraction, which drops the router's patches.
write_db $::env(PART_ROUTE)/8_drt.odb
write_def $::env(PART_ROUTE)/8_drt.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
read_spef $reports.spef
report_stage $reports

