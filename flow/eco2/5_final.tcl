source [file join [file dirname [info script]] .. top corners.tcl]

# DESIGN
# The spliced DEF is the ECO's layout as it is released. It is read, not
# written again, and the netlist, parasitics and reports come from it.
read_corner_libraries
read_def $::env(ECO2_FINAL_DEF)
source $::platform/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set ::clock_tree_built 1
read_constraints
set folder $::env(ECO2_FINAL_DIR)

write_verilog $folder/palila_ttd.v

# PARASITICS AND TIMING
set rules $::platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $folder/palila_ttd.spef
read_spef $folder/palila_ttd.spef
report_clock_trunk $folder/5_final.clock.rpt
report_corners $folder/5_final
file delete $folder/5_final.eco2.rpt
foreach {corner delay} {slow max fast min} {
  report_checks -path_delay $delay -corner $corner -through [get_nets eco2_*] \
    -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $folder/5_final.eco2.rpt
}

# ROUTING CHECK
# The router's own check over the whole released layout, which finds a net
# left off the changed list by its old wires touching a reused pin.
drt::check_drc -output_file $folder/5_final.drc.rpt
set stream [open $folder/5_final.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "routing check: $markers markers"
if {$markers > 0} {
  error "$markers routing markers in the ECO's layout, see $folder/5_final.drc.rpt"
}

puts [format "stage 5_final took %.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
