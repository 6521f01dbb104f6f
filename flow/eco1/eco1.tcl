source [file join [file dirname [info script]] .. top corners.tcl]

set ::eco_dir $::env(ECO1_LAYOUT_DIR)
set ::eco_prefix eco1_

# CHECKPOINTS
proc read_eco_stage {path} {
  read_checkpoint $path
  set ::clock_tree_built 1
  read_constraints
}

proc write_eco_stage {stage} {
  write_checkpoint $::eco_dir $stage
}

# NEW CELLS
# A cell is new when the start database lacks its name.
proc is_new_cell {inst} {
  if {![info exists ::eco_old]} {
    set ::eco_old {}
    foreach name [read_net_list $::eco_dir/1_start.cells] {
      dict set ::eco_old $name 1
    }
  }
  expr {![dict exists $::eco_old [$inst getName]]}
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Every cell of release 1.0 is locked around legalization, so that only
# new cells move.
proc lock_old_cells {} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new_cell $inst] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend ::eco_locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_old_cells {} {
  foreach pair $::eco_locked {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
}

# NET LISTS
proc read_net_list {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

proc write_net_list {path names} {
  set file [open $path w]
  puts $file [join [lsort $names] \n]
  close $file
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# ROUTER MARKERS
# The router's report lists one violation a marker; the step fails on any.
proc check_markers {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    error "$markers routing markers are left, see $report"
  }
  puts "router: no markers left"
}
