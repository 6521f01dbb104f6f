source [file join [file dirname [info script]] eco1.tcl]

read_eco_stage $::eco_dir/3_place.odb
set block [ord::get_db_block]
set rules $::platform/rcx_patterns.rules

# TOUCHED NETS
# Their old wires go and they are routed again, so that the repair below
# reads extracted wires everywhere. Estimates from global routes read up to
# 33 ps slower than extraction on nets that the ECO never touched.
set touched [read_net_list $::eco_dir/2_logic.nets]
global_route -start_incremental
destroy_wires $touched
global_route -end_incremental
detailed_route -output_drc $::eco_dir/4_repair.drc.rpt -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
extract_parasitics -ext_model_file $rules -for_timing
report_corners $::eco_dir/4_repair.before

# REPAIR
# Cells and nets of release 1.0 are held, so that sizing and buffering
# reach only the new cells and the touched nets.
set held {}
foreach inst [$block getInsts] {
  if {![is_new_cell $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getName] ni $touched && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set cells_before [cell_masters]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
lock_old_cells
detailed_placement
unlock_old_cells
check_placement -verbose

# CHANGED NETS
# Nets of cells that the repair added or resized are routed in the next step.
set changed {}
set cells_after [cell_masters]
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $master} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name $touched {
  if {[$block findNet $name] ne "NULL" && [[$block findNet $name] getWire] eq "NULL"} {
    dict set changed $name 1
  }
}
set report [open $::eco_dir/4_repair.rpt w]
set added 0
set resized 0
dict for {name master} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    puts $report "added $name $master"
  } elseif {[dict get $cells_before $name] ne $master} {
    incr resized
    puts $report "resized $name [dict get $cells_before $name] -> $master"
  }
}
puts $report "repair: $added cells added, $resized resized, [dict size $changed] nets to route"
close $report
write_net_list $::eco_dir/4_repair.nets [dict keys $changed]
puts "repair: $added cells added, $resized resized"

write_eco_stage 4_repair
