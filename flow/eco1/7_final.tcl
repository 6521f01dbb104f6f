source [file join [file dirname [info script]] eco1.tcl]

read_eco_stage $::eco_dir/6_fill.odb
set folder $::env(ECO1_FINAL_DIR)
file mkdir $folder

# LAYOUT AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_def $folder/palila_ttd.def
write_verilog $folder/palila_ttd.v

# PARASITICS AND TIMING
set rules $::platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $folder/palila_ttd.spef
read_spef $folder/palila_ttd.spef
report_clock_trunk $folder/7_final.clock.rpt
report_corners $folder/7_final

write_checkpoint $folder 7_final
