source [file join [file dirname [info script]] common.tcl]

# CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the
# fast corner in one session. Each corner reads the partition's own view of
# that corner, and the view of one corner alone, so that hold at the top
# sees the fast clock-to-output.
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(TOP_VTS) {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(TOP_PART_LEF)

  # The fast corner has two releases of some groups: the older one matches
  # the slow corner's.
  source $::platform/liberty_suppressions.tcl
  foreach {corner suffix view} [list slow SS $::env(TOP_PART_LIB) fast FF $::env(TOP_PART_LIB_FAST)] {
    foreach vt $::env(TOP_VTS) {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner $view
  }
}

# CHECKPOINTS
# Stages from the clock tree on keep their checkpoints in folders of their
# own, so a checkpoint is named by its path.
proc read_checkpoint {path} {
  read_corner_libraries
  read_db $path
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
  set_dont_use $::env(TOP_DONT_USE)

  # The top's rows are mostly empty, so repairs may spend area on speed, and
  # they close every end within reach where some stay missed.
  set_opt_config -area_per_period $::env(TOP_AREA_PER_PERIOD) -close_reachable 1
}

proc read_constraints {} {
  read_sdc $::env(TOP_SDC)
}

proc write_checkpoint {folder stage} {
  file mkdir $folder
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage %s took %.1f s" $stage $seconds]
}

# TRUNK
# The trunk's cells and nets are found by their name, which the clock tree
# stage gives them.
proc trunk_cells {} {
  get_cells -quiet {clock_trunk_* clock_tap_*}
}

proc trunk_nets {} {
  get_nets -quiet {clock_trunk_* clock_tap_*}
}

# TAP BALANCE
# Each register tap is delayed until its registers' mean arrival meets the
# partitions' pins plus their own insertion, at the slow corner. Delay
# buffers go in front of the tap buffer, most of the gap at a time by the
# delay that the last ones gave, and one comes out again on an overshoot.
# A register belongs to the nearer tap, as when the tree was built.
proc tap_registers {} {
  set taps {}
  foreach name {west station} {
    set inst [[ord::get_db_block] findInst clock_tap_$name]
    if {$inst ne "NULL"} {
      dict set taps $name [[$inst getBBox] xCenter]
    }
  }
  set found {}
  foreach pin [top_register_pins] {
    set x [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox] xCenter]
    set best {}
    set best_distance inf
    dict for {name tap_x} $taps {
      if {abs($x - $tap_x) < $best_distance} {
        set best $name
        set best_distance [expr {abs($x - $tap_x)}]
      }
    }
    dict lappend found $best $pin
  }
  return $found
}

proc tap_gap {pins estimate} {
  {*}$estimate
  set target [expr {[mean_arrival [get_pins u_part*/clk] slow] + [partition_insertion $::env(TOP_PART_LIB)]}]
  return [expr {$target - [mean_arrival $pins slow]}]
}

# The first delay buffer hangs on a trunk net, which is otherwise held, so
# its hold is lifted for the change alone.
proc add_delay {name count} {
  set tap [[ord::get_db_block] findInst clock_tap_$name]
  set location [lmap value [$tap getLocation] {ord::dbu_to_microns $value}]
  for {set index 0} {$index < $count} {incr index} {
    set upstream [[$tap findITerm A] getNet]
    set held [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    insert_buffer -buffer_cell $::env(TOP_TAP_DELAY) -load_pins [get_pins clock_tap_$name/A] \
      -location $location -buffer_name clock_tap_${name}_delay -net_name clock_tap_${name}_delayed
    $upstream setDoNotTouch $held
  }
}

proc remove_delay {name} {
  set tap_input [[[ord::get_db_block] findInst clock_tap_$name] findITerm A]
  set net [$tap_input getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![string match clock_tap_${name}_delay* [$driver getName]]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  set held [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  $tap_input disconnect
  $tap_input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $upstream setDoNotTouch $held
  return 1
}

proc balance_taps {estimate} {
  dict for {name pins} [tap_registers] {
    set gap [tap_gap $pins $estimate]
    puts [format "tap %s: %d registers, %.1f ps short" $name [llength $pins] $gap]
    set stage 0
    set added 0
    for {set round 0} {$round < 12} {incr round} {
      if {$stage > 0 && abs($gap) < $stage / 2} {
        break
      }
      if {$gap > 0} {
        set count [expr {$stage > 0 ? max(1, int(0.8 * $gap / $stage)) : 1}]
        add_delay $name $count
        incr added $count
        set after [tap_gap $pins $estimate]
        set stage [expr {($gap - $after) / $count}]
        set gap $after
      } elseif {[remove_delay $name]} {
        incr added -1
        set before $gap
        set gap [tap_gap $pins $estimate]
        if {$stage == 0} {
          set stage [expr {$gap - $before}]
        }
      } else {
        break
      }
    }
    puts [format "tap %s: %+d delay buffers, %.1f ps left" $name $added $gap]

    # A delay buffer is a step of about 16 ps, so the tap buffer's own size
    # trims what is left.
    set tap [get_cells clock_tap_$name]
    set best [get_property $tap ref_name]
    set best_gap $gap
    foreach master $::env(TOP_TAP_TRIM) {
      if {$master eq $best} {
        continue
      }
      replace_cell $tap $master
      set trial [tap_gap $pins $estimate]
      if {abs($trial) < abs($best_gap)} {
        set best $master
        set best_gap $trial
      }
    }
    if {[get_property $tap ref_name] ne $best} {
      replace_cell $tap $best
      set best_gap [tap_gap $pins $estimate]
    }
    puts [format "tap %s: %s, %.1f ps left" $name $best $best_gap]
  }
}

# TIMING REPORTS
# Setup and hold at both corners, worst ends by kind, and the limits.
proc report_corners {prefix} {
  set setup [open $prefix.setup.rpt w]
  set hold [open $prefix.hold.rpt w]
  foreach corner {slow fast} {
    puts $setup [format "%s: worst %.1f ps, total %.1f ps" $corner [worst_slack -max -scene $corner] \
      [total_negative_slack -max -scene $corner]]
    puts $hold [format "%s: worst %.1f ps, total %.1f ps" $corner [worst_slack -min -scene $corner] \
      [total_negative_slack -min -scene $corner]]
  }
  close $setup
  close $hold
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $prefix.hold.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# CLOCK ARRIVALS
# The partition view's clock tree path is its own insertion, from its clk
# pin to its registers, in a table by the slew at that pin. Early and late
# rising values are averaged, as for the port budgets.
proc view_insertion {file slew} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$file has no clk pin"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $body]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"} [string range $body $at end] -> template values]} {
      error "$file: clk has no $kind"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      set sum [expr {$sum + [lindex $values 0]}]
      continue
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp {index_1\("([^"]+)"} [string range $text $table end] -> index]} {
      error "$file: no table $template"
    }
    set sum [expr {$sum + [interpolate [split $index ,] $values $slew]}]
  }
  return [expr {$sum / 2}]
}

proc interpolate {index values at} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $at > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# The partitions' insertion at a corner, from the mean slew at their pins.
proc partition_insertion {view} {
  set pins [get_pins u_part*/clk]
  set slew [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin slew_max}]] / [llength $pins]}]
  return [view_insertion $view $slew]
}

# Rising arrival at a pin, midway between early and late.
proc clock_arrival {pin scene} {
  set text [with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($scene)"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc top_register_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(TOP_PART_CELL)} {
      lappend found $pin
    }
  }
  return $found
}

# Arrival at each partition pin, the insertion at the partitions' registers
# (pin plus the view's own), and the spread over those and the top's own
# registers, at each corner.
proc report_clock_trunk {file} {
  set stream [open $file w]
  set registers [top_register_pins]
  foreach {scene view} [list slow $::env(TOP_PART_LIB) fast $::env(TOP_PART_LIB_FAST)] {
    set insertion [partition_insertion $view]
    puts $stream "$scene corner, partition insertion [format %.1f $insertion] ps"
    set ends {}
    foreach part [get_cells u_part*] {
      set name [get_full_name $part]
      set arrival [clock_arrival [get_pins $name/clk] $scene]
      lappend ends [expr {$arrival + $insertion}]
      puts $stream [format "  %-8s pin %6.1f  registers %6.1f ps" $name $arrival [expr {$arrival + $insertion}]]
    }
    set top {}
    foreach pin $registers {
      lappend top [clock_arrival $pin $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    puts $stream [format "  top registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $top] \
      [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $mean]
    set all [concat $ends $top]
    puts $stream [format "  insertion at every register %.1f ps, skew %.1f ps" \
      [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  close $stream
  puts [read [set stream [open $file]]]
  close $stream
}
