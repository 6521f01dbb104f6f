source [file join [file dirname [info script]] common.tcl]

read_stage 4_gpl
set block [ord::get_db_block]
set reports $::top_dir/5_dpl

# LEGALIZATION
detailed_placement
optimize_mirroring
if {[info exists ::env(TOP_SPARE_GROUPS)]} {
  source [file join [file dirname [info script]] .. spares.tcl]
  fix_spares $block
}

# SETUP
# Clocks are ideal until the tree is built, so only setup is repaired here.
# Every failing end is worked on, since the worst ones are the partitions'
# own output delays, which the top can't shorten.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_supplies
check_constrained

# KEEP-OUTS
# No cell may stand in a channel or over a partition.
set areas [floorplan_areas]
set keep_outs [dict get $areas channels]
foreach part [partitions] {
  set box [$part getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend intruders [$inst getName]
    }
  }
}
if {[llength $intruders]} {
  error "[llength $intruders] cells in a channel or over a partition, such as [lrange $intruders 0 4]"
}

# UTILIZATION
# Cell area over row area in each part of the floorplan, with taps counted
# apart. A cell counts where its centre is.
proc row_area {box} {
  lassign $box x1 y1 x2 y2
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    set width [expr {min($x2, [$bounds xMax]) - max($x1, [$bounds xMin])}]
    set height [expr {min($y2, [$bounds yMax]) - max($y1, [$bounds yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

set report [open $reports.utilization.rpt w]
puts $report [format "%-8s %10s %10s %10s %8s %8s" area rows_um2 cells_um2 taps_um2 cells% all%]
foreach name {west spine station} {
  lassign [dict get $areas $name] x1 y1 x2 y2
  set cells 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xCenter] < $x1 || [$box xCenter] >= $x2 || [$box yCenter] < $y1 || [$box yCenter] >= $y2} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + [$master getArea]}]
    } else {
      set cells [expr {$cells + [$master getArea]}]
    }
  }
  set rows [row_area [dict get $areas $name]]
  set um2 [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
  puts $report [format "%-8s %10.1f %10.1f %10.1f %8.1f %8.1f" $name [expr {$rows * $um2}] \
    [expr {$cells * $um2}] [expr {$taps * $um2}] [expr {100 * $cells / $rows}] \
    [expr {100 * ($cells + $taps) / $rows}]]
}
close $report

# TIMING
# Slow corner, ideal clocks; the partitions are timed by their views. Ends
# are reported by kind, because a readout port's path is almost all inside
# its partition.
proc report_by_kind {delay file} {
  set kinds [list \
    registers [all_registers -data_pins] \
    partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input"] \
    west_outputs [get_ports {cmd_ready rsp_valid rsp_data*}] \
    readout_outputs [get_ports {rdo*_valid rdo*_data* rdo*_addr* rdo*_bank}] \
    scan_outputs [get_ports scan_out*]]
  foreach {kind ends} $kinds {
    set stream [open $file a]
    puts $stream "\n$kind"
    close $stream
    report_checks -path_delay $delay -to $ends -format end -digits 1 >> $file
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
}

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports.setup.rpt
report_tns -digits 1 >> $reports.setup.rpt
report_by_kind max $reports.setup.rpt
report_worst_slack -min -digits 1 > $reports.hold.rpt
report_by_kind min $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_stage 5_dpl
