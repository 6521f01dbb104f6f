source [file join [file dirname [info script]] corners.tcl]

read_checkpoint $::env(TOP_ROUTE_DIR)/9_fill.odb
set ::clock_tree_built 1
read_constraints
set folder $::env(TOP_ROUTE_DIR)
set rules $::platform/rcx_patterns.rules

# EXTRACTION
extract_parasitics -ext_model_file $rules -for_timing
report_corners $folder/10_eco.before

# TAP BALANCE
# The global routes priced the trunk's wide wires slower than the extracted
# wires show, so the register taps are balanced once more on extracted
# wires. Each change is routed before it is measured: extracted without
# wires, the delay buffers' nets looked too fast, and the taps came out
# 20 ps late. The fillers make way for the delay buffers and for the repair
# below, and come back after them.
proc routed_estimate {rules} {
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
  extract_parasitics -ext_model_file $rules -for_timing
  global_route -start_incremental
}

remove_fillers
global_route -start_incremental
unset_dont_touch [get_cells clock_tap_*]
unset_dont_touch [get_nets clock_tap_*]
balance_taps [list routed_estimate $rules]
set_dont_touch [trunk_cells]
set_dont_touch [trunk_nets]
global_route -end_incremental
detailed_route -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
extract_parasitics -ext_model_file $rules -for_timing

# REPAIR
# Only a layout that misses setup or hold, margins included, is changed. The
# repair routes and extracts the nets that it touched.
if {[worst_slack -max] < $::env(TOP_SETUP_MARGIN) || [worst_slack -min] < 0} {
  repair_routed_timing -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)]
}

# SHIFT HOLD
# In shift, scan_en is data at the shift clock, and its tree ends on the
# scan enables of the top's registers, whose clocks can arrive later than
# the mean that its budget counts from. Where a top names its shift
# constraints, they replace the func ones for a hold repair of that mode
# alone, and the func ones come back for the checks and reports below.
if {$::env(TOP_SHIFT_SDC) ne ""} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(TOP_SHIFT_SDC)
  puts [format "shift: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  if {[worst_slack -min] < 0} {
    repair_routed_timing -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
      -extract_args [list -ext_model_file $rules] \
      -route_args [list -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)]
    puts [format "shift: after repair, worst hold %.1f ps" [worst_slack -min]]
  }
  read_constraints
}
filler_placement $::env(TOP_FILL_CELLS)

# CHECKS
set markers [finish_route]
if {$markers > 0} {
  error "$markers routing markers are left after the repair"
}
check_placement -verbose
check_supplies

# REPORTS
extract_parasitics -ext_model_file $rules -for_timing
report_clock_trunk $folder/10_eco.clock.rpt
report_corners $folder/10_eco
write_checkpoint $folder 10_eco
