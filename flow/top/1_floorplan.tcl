source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(TOP_NETLIST)
link_design palila_ttd
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GRID
# Partition origins step on a grid common to the sites and the vertical
# tracks, so that the partition's pins and rows line up with the top's.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set site_name $::env(TOP_SITE)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_grid $site_width
foreach layer {M3 M5} {
  set pitch [[$tech findLayer $layer] getPitch]
  set x_grid [expr {$x_grid * $pitch / [gcd $x_grid $pitch]}]
}
proc snap_up {value grid} { expr {(($value + $grid - 1) / $grid) * $grid} }
proc snap_down {value grid} { expr {($value / $grid) * $grid} }

# DIE AND CORE
# The die follows the partition's outline from its LEF.
set parts [partitions]
set master [[lindex $parts 0] getMaster]
set part_width [$master getWidth]
set part_height [$master getHeight]

set edge [snap_up [um $::env(TOP_EDGE_UM)] $row_height]
set part_x0 [snap_up [expr {$edge + [um $::env(TOP_WEST_UM)]}] $x_grid]
set part_pitch [snap_down [expr {$part_width + [um $::env(TOP_CHANNEL_UM)]}] $x_grid]
set part_y [expr {$edge + [snap_up [um $::env(TOP_SPINE_UM)] $row_height]}]
set die_width [snap_up [expr {$part_x0 + 7 * $part_pitch + $part_width + $edge}] $site_width]

# The north port-buffer rows stand a halo above the partitions.
set strip_y [expr {$part_y + $part_height + [snap_up [um $::env(TOP_HALO_UM)] $row_height]}]
set strip_top [expr {$strip_y + $::env(TOP_NORTH_ROWS) * $row_height}]
set die_height [expr {$strip_top + $edge}]

set die [lmap value [list 0 0 $die_width $die_height] {ord::dbu_to_microns $value}]
set core [lmap value [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]] {ord::dbu_to_microns $value}]
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $::platform/openRoad/make_tracks.tcl

# PARTITIONS
set index 0
foreach inst $parts {
  $inst setOrient R0
  $inst setLocation [expr {$part_x0 + $index * $part_pitch}] $part_y
  $inst setPlacementStatus FIRM
  incr index
}

# ROWS
# Rows stay only in the west region, the spine and the north strip, so the
# channels between the partitions hold no cells.
set areas [floorplan_areas]
set west_end [lindex [dict get $areas west] 2]
set spine_top [lindex [dict get $areas spine] 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_top || [$box yMin] >= $strip_y} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([snap_down $west_end $site_width] - [$box xMin]) / $site_width}]
  set origin [list [$box xMin] [$box yMin]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

tapcell -distance $::env(TOP_TAP_DISTANCE_UM) \
  -tapcell_master $::env(TOP_TAP_CELL) -endcap_master $::env(TOP_TAP_CELL) \
  -halo_width_x $::env(TOP_HALO_UM) -halo_width_y $::env(TOP_HALO_UM)

# WEST PINS
# The clock enters at the south end, and the reset, command, response,
# strobe and scan ports follow it northwards.
set west_ports {}
foreach pattern {clk rst_n cmd_* rsp_* strobe scan_*} {
  set names [lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
  lappend west_ports {*}[lsort -dictionary $names]
}
set west_layer $::env(TOP_WEST_PIN_LAYER)
set west_pitch [snap_down [expr {($die_height - 2 * $edge) / [llength $west_ports]}] \
  [[$tech findLayer $west_layer] getPitch]]
set y [expr {$edge + $west_pitch / 2}]
foreach name $west_ports {
  place_pin -pin_name $name -layer $west_layer -location [list 0 [ord::dbu_to_microns $y]] \
    -force_to_die_boundary
  incr y $west_pitch
}

# NORTH PINS
# Each readout port stands straight above its partition pin, on that pin's
# layer, so the top's wire is a short vertical stub.
foreach bterm [$block getBTerms] {
  if {![regexp {^rdo(\d+)_(.+)$} [$bterm getName] -> index pin]} {
    continue
  }
  set iterm [[lindex $parts $index] findITerm rdo_$pin]
  if {$iterm eq "NULL"} {
    error "u_part$index has no pin rdo_$pin for port [$bterm getName]"
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  if {[$layer getDirection] ne "VERTICAL"} {
    set layer [$tech findLayer $::env(TOP_NORTH_PIN_LAYER)]
  }
  set x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list $x [ord::dbu_to_microns $die_height]] -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no side in the floorplan"
  }
}

# REPORT
set report [open $::top_dir/1_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" {*}[lrange $die 2 3]]
puts $report [format "core %.3f %.3f %.3f %.3f um" {*}$core]
foreach inst $parts {
  set box [$inst getBBox]
  puts $report [format "partition %s at %.3f %.3f %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
foreach name {west spine station north} {
  puts $report [format "area %s %.3f %.3f %.3f %.3f um" $name \
    {*}[lmap value [dict get $areas $name] {ord::dbu_to_microns $value}]]
}
foreach box [dict get $areas channels] {
  puts $report [format "channel %.3f %.3f %.3f %.3f um" \
    {*}[lmap value $box {ord::dbu_to_microns $value}]]
}
close $report

write_stage 1_floorplan
