set previous_checkpoint $::env(PART_ROUTE)/9_fill.odb
source [file join [file dirname [info script]] load_corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set reports $::env(PART_ROUTE)/10_eco

# CHECKPOINT
# The routed design is written as it stands before extraction, which drops
# the router's patches. A round below writes it again.
write_db $::env(PART_ROUTE)/10_eco.odb
write_def $::env(PART_ROUTE)/10_eco.def

# EXTRACTED TIMING
# The timer takes the extraction through SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
read_spef $reports.spef
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "extracted: worst setup [format %.1f $setup_slack] ps, worst hold [format %.1f $hold_slack] ps"

# ECO ROUND
# Only a miss on the extracted design starts a round. New and resized cells
# are legalized among the rest, their nets are routed again, and the fill is
# put back.
if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    set_routing_layers -signal $::env(PART_ROUTING_LAYERS) -clock $::env(PART_CLOCK_LAYERS)
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_slack < 0} {
        repair_timing -hold -hold_margin $::env(PART_HOLD_MARGIN)
    }
    detailed_placement
    global_route -end_incremental
    lassign [split $::env(PART_ROUTING_LAYERS) -] bottom_layer top_layer
    detailed_route -output_drc $reports.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $::env(PART_DRT_ITERATIONS)
    check_route_markers $reports.drc.rpt
    filler_placement $::env(PART_FILLERS)
    write_db $::env(PART_ROUTE)/10_eco.odb
    write_def $::env(PART_ROUTE)/10_eco.def
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports.spef
    read_spef $reports.spef
} else {
    puts "ECO: nothing to mend"
}

# CHECKS
check_placement -verbose
check_supplies $block
check_constrained

# REPORTS
report_stage $reports
