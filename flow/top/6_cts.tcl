source [file join [file dirname [info script]] corners.tcl]

read_checkpoint $::env(TOP_DIR)/5_dpl.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set folder $::env(TOP_CTS_DIR)

# TRUNK POINTS
# Each level's points lie midway between two of the level below: the
# partitions' clk pins, the pairs, the halves and the spine midpoint.
set clock_net [[$block findBTerm clk] getNet]
set parts [partitions]
set pins [lmap part $parts {$part findITerm clk}]
set levels [list [lmap pin $pins {[$pin getBBox] xCenter}]]
while {[llength [lindex $levels end]] > 1} {
  lappend levels [lmap {left right} [lindex $levels end] {expr {($left + $right) / 2}}]
}
set level_names {part pair half}
set middle [lindex $levels end 0]

set areas [floorplan_areas]
lassign [dict get $areas spine] spine_x1 spine_y1 spine_x2 spine_y2
lassign [dict get $areas west] west_x1 west_y1 west_x2 west_y2
set trunk_y [expr {($spine_y1 + $spine_y2) / 2}]
set root_y [expr {$trunk_y + [um $::env(TOP_TRUNK_ROOT_OFFSET_UM)]}]
set segment [um $::env(TOP_TRUNK_SEGMENT_UM)]
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]

# TRUNK BUFFERS
# Every partition pin is reached through the same number of buffers and the
# same length of wire. A buffer stands at each split and one every segment
# between, all on one row of the spine. The root from the west edge to the
# midpoint runs on a row of its own: beside the western branches it added
# its coupling to theirs alone, and the western partitions were clocked 20 ps
# after the eastern ones at sign-off. A buffer's output net is named after it
# with a suffix, since a netlist can't give a net and an instance one name.
proc add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc drive {net from to name {y ""}} {
  if {$y eq ""} {
    set y $::trunk_y
  }
  set count [expr {max(1, int(ceil(abs($to - $from) / double($::segment))))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / $count}]
    set net [add_buffer $::trunk_master clock_trunk_${name}_$index $x $y $net]
    if {$to < $from} {
      lappend ::westward clock_trunk_${name}_$index
    }
  }
  return $net
}

proc branch {net level index} {
  set x [lindex $::levels $level $index]
  if {$level == 1} {
    dict set ::pair_nets $index $net
  }
  foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set child_level [expr {$level - 1}]
    set child_x [lindex $::levels $child_level $child]
    set output [drive $net $x $child_x [lindex $::level_names $child_level]$child]
    if {$child_level > 0} {
      branch $output $child_level $child
    } else {
      set pin [lindex $::pins $child]
      $pin disconnect
      $pin connect $output
    }
  }
}

set pair_nets {}
set westward {}
set root_x [expr {$west_x1 + [um 2]}]
set middle_net [drive $clock_net $root_x $middle root $root_y]
branch $middle_net [expr {[llength $levels] - 1}] 0

# REGISTER TAPS
# The top's registers hang on two taps, each a leaf of the trunk like a
# partition's: the west tap at the first pair's split, the station tap at
# the second's, the nearest to the spine midpoint. Their registers so see the
# trunk's arrival at every corner, and the delay buffers added in front of
# the taps stand in for the partitions' own trees, which are cells too. Each
# register goes to the nearer tap.
# The taps stand off the trunk's row, so that their own wires, which run
# along the spine to the station and the west region, keep away from the
# trunk's.
set tap_master [$db findMaster $::env(TOP_TAP_BUFFER)]
set pair_x [lindex $levels 1]
set tap_y [expr {$trunk_y + [um $::env(TOP_TAP_OFFSET_UM)]}]
set taps [dict create \
  west [list [lindex $pair_x 0] $tap_y [dict get $pair_nets 0]] \
  station [list [lindex $pair_x 1] $tap_y [dict get $pair_nets 1]]]
set tap_nets {}
dict for {name tap} $taps {
  lassign $tap x y source
  dict set tap_nets $name [add_buffer $tap_master clock_tap_$name $x $y $source]
}

set registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_* [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set best {}
  set best_distance inf
  dict for {name tap} $taps {
    lassign $tap x y
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $best]
  dict lappend registers $best [$inst getName]/[[$iterm getMTerm] getName]
}
dict for {name pins} $registers {
  puts "tap $name: [llength $pins] registers"
}

# The trunk and the taps are legalized once and then held. A trunk buffer
# has its input on the west side and its output on the east, so buffers that
# drive westwards are mirrored: unmirrored, every westward segment was 1.8 um
# longer than an eastward one, and the western partitions were clocked 7 ps
# later.
detailed_placement
foreach name $westward {
  set inst [$block findInst $name]
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  $inst setOrient [dict get {R0 MY MX R180 MY R0 R180 MX} [$inst getOrient]]
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $x - [[$inst getBBox] xMin]}] \
    [expr {$location_y + $y - [[$inst getBBox] yMin]}]
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TRUNK RULE
# Trunk wires run at wide spacing on M6 and M7. At double spacing the
# western half of the spine, where the command and table nets run to the
# station, still gave its trunk wires up to 7 fF of coupling against 1.6 fF
# in the eastern half. They keep the least width: twice that (64 nm) is not
# in these layers' table of widths, and the sign-off extraction gave the next
# width in the table (160 nm) 3.6 times the resistance that the router's own
# extraction did, so taps balanced to the latter came out 45 ps early against
# the partitions.
create_ndr -name clock_trunk -width $::env(TOP_TRUNK_WIDTH) -spacing $::env(TOP_TRUNK_SPACING)
set trunk_net_names {}
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]]} {
    lappend trunk_net_names [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) [get_nets $trunk_net_names]

# TAP TREES
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [dict values $tap_nets] -buf_list $::env(TOP_CTS_BUFFERS) \
  -max_skew $::env(TOP_CTS_MAX_SKEW) -apply_ndr none

# TAP DELAYS
balance_taps {estimate_parasitics -placement}

# Delay buffers are placed where the tap stands, so they are legalized
# again, and held with the trunk.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [trunk_cells]
set_dont_touch [trunk_nets]

# SCAN RETURN
# The chains leave the far partition and run the length of the spine back to
# the first of the top's flops. Placement buffered them for wires on the low
# layers, every 60 um or so. Those buffers are taken out, and each net gets
# strong repeaters at a longer spacing on the spine's upper layers, from the
# partition's pin to the flop's, held against later repair.
set repeater_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set spacing [um $::env(TOP_SPINE_REPEATER_UM)]
set repeater_y [expr {$trunk_y + [um 3]}]
set last_part [get_full_name [lindex [get_cells u_part*] end]]
foreach source [get_pins $last_part/scan_out*] {
  set buffers {}
  set load [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]
  while {[llength $load] == 1 && [string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
    set cell [get_cells -of_objects $load]
    lappend buffers [get_full_name $cell]
    set load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] \
      -filter "direction == input"]
  }
  if {[llength $load] != 1} {
    error "[get_full_name $source] reaches [llength $load] loads past its buffers, not one flop"
  }
  set load_name [get_full_name $load]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }

  # The flop keeps its net, and the partition's pin moves to a new net at
  # the head of the return.
  set driver [sta::sta_to_db_pin $source]
  set sink [sta::sta_to_db_pin [get_pins $load_name]]
  set sink_net [$sink getNet]
  set from [[$driver getBBox] xCenter]
  set to [[$sink getBBox] xCenter]
  set count [expr {int(ceil(abs($from - $to) / double($spacing))) + 1}]
  regexp {\[(\d+)\]} [get_full_name $source] -> chain
  $driver disconnect
  set net [odb::dbNet_create $block scan_return_${chain}_in]
  $driver connect $net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / ($count - 1)}]
    set net [add_buffer $repeater_master scan_return_${chain}_$index $x $repeater_y $net]
    $net setSigType SIGNAL
  }
  set last [[$block findInst scan_return_${chain}_[expr {$count - 1}]] findITerm Y]
  $last disconnect
  odb::dbNet_destroy $net
  $last connect $sink_net
}
detailed_placement
set return_cells [get_cells scan_return_*]
set return_nets [get_nets -of_objects [get_pins -of_objects $return_cells]]
set_net_routing -layers $::env(TOP_SPINE_LAYERS) $return_nets
set_dont_touch $return_cells
set_dont_touch $return_nets

# SPINE NETS
# Nets that still span over 100 um after placement's buffering are kept to
# the upper layers, where the repair below and the routers price them.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match scan_return_* [$net getName]]} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [[$iterm getBBox] xCenter]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [um $::env(TOP_LONG_NET_UM)]} {
    lappend long_nets [$net getName]
  }
}
puts "spine nets: [llength $long_nets] over $::env(TOP_LONG_NET_UM) um"
set_net_routing -layers $::env(TOP_LONG_NET_LAYERS) [get_nets $long_nets]

# PORT BUFFERS
# Every west port that switches gets a buffer of its own beside its pin.
# The clock has its trunk and the scan enable its own tree. The scan_out and
# readout ports got theirs in placement.
set west_x [expr {$west_x1 + [um 0.5]}]
foreach port [get_ports {rst_n cmd_* rsp_* strobe scan_in*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set y [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] yCenter]]
  regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _ name
  insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [get_nets -of_objects $port] \
    -location [list [ord::dbu_to_microns $west_x] $y] -buffer_name port_${name} -net_name port_${name}_net
}
detailed_placement

# Repairs would put hold buffers on the readout nets in the spine, and their
# wires would run the partition's height down and back up on M7. The nets
# on both sides of the north port buffers are held as they are instead.
set north_buffers [get_cells port_rdo*]
set_dont_touch $north_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $north_buffers]]

# REPAIR
# The SDC is read again now that the tree stands, so that the port budgets
# count from the registers' mean arrival.
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
report_clock_trunk $folder/6_cts.clock.rpt
report_corners $folder/6_cts
write_checkpoint $folder 6_cts
