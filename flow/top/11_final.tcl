source [file join [file dirname [info script]] corners.tcl]

read_checkpoint $::env(TOP_ROUTE_DIR)/10_eco.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set folder $::env(TOP_FINAL_DIR)
file mkdir $folder

# LAYOUT AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_def $folder/palila_ttd.def
write_verilog $folder/palila_ttd.v

# PARASITICS AND TIMING
set rules $::platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $folder/palila_ttd.spef
read_spef $folder/palila_ttd.spef
report_clock_trunk $folder/11_final.clock.rpt
report_corners $folder/11_final

# BUMPS
# VDD and VSS bumps stand on two staggered grids of the same pitch, so each
# rail's bumps are one pitch apart. Each bump feeds its rail's M9 straps
# under its pad, at three points along each strap.
set pitch [um $::env(TOP_BUMP_PITCH_UM)]
set half_pad [expr {[um $::env(TOP_BUMP_PAD_UM)] / 2}]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set sources [open $folder/bumps.toml w]
foreach {net_name offset} {VDD 0 VSS 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set points {}
  set bumps 0
  set start [expr {$pitch / 2 + $offset * $pitch / 2}]
  for {set y $start} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
    for {set x $start} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
      set fed 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        set left [expr {max($x1, $x - $half_pad)}]
        set right [expr {min($x2, $x + $half_pad)}]
        set bottom [expr {max($y1, $y - $half_pad)}]
        set top [expr {min($y2, $y + $half_pad)}]
        if {$left >= $right || $bottom >= $top} {
          continue
        }
        set middle_x [expr {($left + $right) / 2}]
        set middle_y [expr {($bottom + $top) / 2}]
        foreach step {-1 0 1} {
          if {$x2 - $x1 > $y2 - $y1} {
            lappend points [list [expr {$middle_x + $step * ($right - $left) / 3}] $middle_y]
          } else {
            lappend points [list $middle_x [expr {$middle_y + $step * ($top - $bottom) / 3}]]
          }
        }
        set fed 1
      }
      incr bumps $fed
    }
  }
  if {![llength $points]} {
    error "no $net_name bump lands on an M9 strap"
  }
  puts "$net_name: $bumps bumps, [llength $points] source points"
  set vsrc [open $folder/bumps_$net_name.vsrc w]
  set entries {}
  foreach point $points {
    lassign [lmap value $point {ord::dbu_to_microns $value}] x y
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
    puts $vsrc [format "%.3f, %.3f, 1.0, 0.7" $x $y]
  }
  close $vsrc
  puts $sources "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $sources

# IR DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they get the extraction rules' values here. The partitions' timing
# views carry no power, so this drop counts the top's own cells alone.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow -vsrc $folder/bumps_$net_name.vsrc \
    -voltage_file $folder/ir_$net_name.csv
}

write_checkpoint $folder 11_final
