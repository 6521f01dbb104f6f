source [file join [file dirname [info script]] eco1.tcl]

read_eco_stage $::eco_dir/2_logic.odb
set block [ord::get_db_block]

# NEW CELLS
# Cells without a place are the new ones. Each goes to the mean place of the
# placed cells that it connects to, several times over, so that cells that
# meet only other new cells follow them. Nets of the clock and the scan
# enable are left out, since their cells span the west region.
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  }
}
set skipped_nets [list [[[$block findInst {u_strobe.active_bank$_SDFFE_PP0P_}] findITerm CLK] getNet]]
foreach inst $new_cells {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    lappend skipped_nets [$enable getNet]
  }
}

proc neighbour_centre {inst skipped placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $skipped || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
        continue
      }
      lassign [dict get $placed [$cell getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set centre [neighbour_centre $inst $skipped_nets $placed]
    if {[llength $centre]} {
      dict set placed [$inst getName] $centre
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
lock_old_cells
detailed_placement
unlock_old_cells
check_placement -verbose

# REPORT
set report [open $::eco_dir/3_place.rpt w]
set moves {}
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] final_x final_y
  lappend moves [expr {(abs($final_x - $x) + abs($final_y - $y)) / double([$block getDbUnitsPerMicron])}]
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $final_x] [ord::dbu_to_microns $final_y]]
}
close $report
puts [format "placement: %d new cells, legalization moved them %.2f um at most" \
  [llength $new_cells] [tcl::mathfunc::max {*}$moves]]

write_eco_stage 3_place
