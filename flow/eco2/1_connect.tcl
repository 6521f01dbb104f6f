source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] logic.tcl]

# START
# Release 2.1's routed top. The change moves no cell and adds none: spare
# gates leave their ties for the new logic, and the count flops take its
# outputs. Every net whose pins changed loses its wires, and only those are
# routed again.
read_checkpoint $::env(ECO2_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set result [eco2_apply $block]
if {[llength [$block getInsts]] != $cells_before} {
  error "eco2: the change added or removed cells"
}

foreach name [dict get $result nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set folder $::env(ECO2_LAYOUT_DIR)
write_def $folder/patched.def
set stream [open $folder/changed.nets w]
puts $stream [join [lsort [dict get $result nets]] \n]
close $stream

set stream [open $folder/spares.rpt w]
puts $stream "gate           spare            x_um    y_um"
dict for {name spare} [dict get $result gates] {
  set box [[$block findInst $spare] getBBox]
  puts $stream [format "%-14s %-16s %7.2f %7.2f" $name $spare [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $stream
puts "eco2: [dict size [dict get $result gates]] spares used, [llength [dict get $result nets]] nets to route,\
  [llength [dict get $result new]] of them new"
