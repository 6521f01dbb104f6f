set ::stage_start [clock milliseconds]
set ::top_dir $::env(TOP_DIR)
set ::platform $::env(TOP_PLATFORM)

# LIBRARIES
proc read_libraries {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(TOP_VTS) {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(TOP_PART_LEF)

  source $::platform/liberty_suppressions.tcl
  foreach vt $::env(TOP_VTS) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
    }
  }
  read_liberty $::env(TOP_PART_LIB)
}

# CHECKPOINTS
proc read_stage {stage} {
  read_libraries
  read_db $::top_dir/$stage.odb
  read_sdc $::env(TOP_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
  set_dont_use $::env(TOP_DONT_USE)
}

proc write_stage {stage} {
  write_db $::top_dir/$stage.odb
  write_def $::top_dir/$stage.def
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  puts [format "stage %s took %.1f s" $stage $seconds]
}

# STAGE CHECKS
proc check_supplies {} {
  global_connect
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    error "unconstrained endpoints"
  }
}

# FLOORPLAN QUERIES
# Sizes in database units.
proc um {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_PART_CELL)} {
      if {![regexp {^u_part(\d+)$} [$inst getName] -> index]} {
        error "partition instance [$inst getName] is not named u_part<i>"
      }
      dict set found $index $inst
    }
  }
  if {[dict size $found] != 8} {
    error "found [dict size $found] partitions, expected 8"
  }
  return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}

# West region, spine, channels and the station area, from where the
# partitions stand. Each is {xmin ymin xmax ymax}.
proc floorplan_areas {} {
  set core [[ord::get_db_block] getCoreArea]
  set halo [um $::env(TOP_HALO_UM)]
  set boxes [lmap inst [partitions] {$inst getBBox}]
  set first [lindex $boxes 0]
  set last [lindex $boxes end]
  set spine_top [expr {[$first yMin] - $halo}]

  set west_end [expr {[$first xMin] - $halo}]
  dict set areas west [list [$core xMin] [$core yMin] $west_end [$core yMax]]
  dict set areas spine [list $west_end [$core yMin] [$core xMax] $spine_top]
  set channels {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
  dict set areas channels $channels

  set middle [expr {([$first xMin] + [$last xMax]) / 2}]
  set half [expr {[um $::env(TOP_STATION_WIDTH_UM)] / 2}]
  dict set areas station [list [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] $spine_top]

  # The north strip starts at the first row a halo above the partitions.
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set strip_y [expr {[$core yMin] + (([$first yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  dict set areas north [list [$core xMin] $strip_y [$core xMax] [$core yMax]]
  return $areas
}
