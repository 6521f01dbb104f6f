# The routed design is read from the final folder, beside the placement
# folder that load.tcl reads its checkpoints from.
set previous_stage ../final/11_final
source [file join [file dirname [info script]] load.tcl]

# TIMING VIEW
# One corner is loaded per session, so that each view keeps its own delays.
# The SDC is read without its driving cells, which would otherwise be counted
# into every arc of the view, and with the tree's propagated clock.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
read_spef $::env(PART_FINAL)/ttd_partition.spef
write_timing_model -library_name ttd_partition_$corner $::env(PART_VIEWS)/ttd_partition_$corner.lib

# ABSTRACT
if {[info exists ::env(PART_VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/ttd_partition.lef
}
