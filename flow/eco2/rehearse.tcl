source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] logic.tcl]

# REHEARSAL
# ECO 2 on release 2.1's top after the clock tree, with wires estimated from
# placement: the spares it takes, the wire of each changed net, and the
# slack of the new paths at both corners.
read_checkpoint $::env(ECO2_REHEARSAL_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set result [eco2_apply $block]
estimate_parasitics -placement

set report [open $::env(ECO2_REHEARSAL_REPORT) w]
puts $report "gate           spare            x_um    y_um"
dict for {name spare} [dict get $result gates] {
  set box [[$block findInst $spare] getBBox]
  puts $report [format "%-14s %-16s %7.2f %7.2f" $name $spare [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Half the perimeter of each changed net's pins, which the placement
# estimate's Steiner tree is no shorter than.
puts $report "\nnet                                           pins  hpwl_um"
foreach name [dict get $result nets] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $report [format "%-45s %5d %8.1f" $name [llength $xs] [ord::dbu_to_microns $hpwl]]
}
close $report

foreach {corner delay} {slow max fast min} {
  report_checks -path_delay $delay -corner $corner -through [get_nets eco2_*] \
    -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(ECO2_REHEARSAL_REPORT)
  report_checks -path_delay $delay -corner $corner -through [get_nets eco2_*] \
    -fields {slew cap fanout} -digits 1 >> $::env(ECO2_REHEARSAL_REPORT)
}
puts "eco2 rehearsal: [dict size [dict get $result gates]] spares, [llength [dict get $result nets]] nets"
