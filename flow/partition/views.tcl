set previous_stage 5_dpl
source [file join [file dirname [info script]] load.tcl]

# TIMING VIEW
# One corner is loaded per session, so that each view keeps its own delays.
# The SDC is read without its driving cells, which would otherwise be counted
# into every arc of the view. Clocks are still ideal at this stage.
read_sdc $::env(PART_VIEWS_SDC)
estimate_parasitics -placement
write_timing_model -library_name ttd_partition_$corner $::env(PART_VIEWS)/ttd_partition_$corner.lib

# ABSTRACT
if {[info exists ::env(PART_VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(PART_VIEWS)/ttd_partition.lef
}
