source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan
set block [ord::get_db_block]
set db [ord::get_db]
set areas [floorplan_areas]

# FENCES
# The outbound spine station is what drives the partitions' spine inputs,
# back to its registers; the return station is what the partitions' return
# outputs drive, up to its registers. Both are fenced at the spine midpoint,
# so that every partition is the same distance away. All other cells of the
# netlist are fenced in the west region.
proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $insts {
    $group addInst $inst
    set area [expr {$area + [[$inst getMaster] getArea]}]
  }
  lassign $box x1 y1 x2 y2
  set fill [expr {100.0 * $area / (($x2 - $x1) * double($y2 - $y1))}]
  puts [format "fence %s: %d cells, %.1f%% of its area" $name [llength $insts] $fill]
  if {$fill > 75} {
    error "the cells of fence $name fill [format %.0f $fill]% of it"
  }
}

set outbound [get_fanin -to [get_pins {u_part*/spi_* u_part*/rst_n}] -flat -only_cells]
set inbound [get_fanout -from [get_pins {u_part*/spo_*}] -flat -only_cells]
set station {}
foreach cell [concat $outbound $inbound] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set station $inst 1
  }
}
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] && ![dict exists $station $inst]} {
    lappend west $inst
  }
}
fence station [dict get $areas station] [dict keys $station]
fence west [dict get $areas west] $west

# NORTH PORT BUFFERS
# Each readout port gets a buffer in the north strip, as near straight below
# the port as the rows allow. Ports of one partition stand closer than a
# buffer is wide, so the buffers are packed over the strip's rows, nearest
# free site first. They are placed here and fixed, so placement and repair
# leave them and their nets alone.
lassign [dict get $areas north] north_x1 north_y1 north_x2 north_y2
set north_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_y1 && [$box yMax] <= $north_y2} {
    lappend north_rows $row
  }
}
if {[llength $north_rows] == 0} {
  error "the floorplan has no north rows"
}
set site_width [[[lindex $north_rows 0] getSite] getWidth]
set row_x0 [[[lindex $north_rows 0] getBBox] xMin]
set row_sites [[lindex $north_rows 0] getSiteCount]

# Sites taken, by row and site index
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row $north_rows {
    set y [[$row getBBox] yMin]
    if {[$inst isPlaced] && [$box yMin] <= $y && $y < [$box yMax]} {
      for {set site [expr {([$box xMin] - $row_x0) / $site_width}]} \
          {$site * $site_width + $row_x0 < [$box xMax]} {incr site} {
        dict set taken $y,$site 1
      }
    }
  }
}

proc sites_free {taken y first count limit} {
  if {$first < 0 || $first + $count > $limit} {
    return 0
  }
  for {set site $first} {$site < $first + $count} {incr site} {
    if {[dict exists $taken $y,$site]} {
      return 0
    }
  }
  return 1
}

set north_master [$db findMaster $::env(TOP_NORTH_BUFFER)]
set buffer_sites [expr {[$north_master getWidth] / $site_width}]
set north_buffers {}
set north_nets {}
set worst_offset 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match rdo* [$bterm getName]]} {
    lappend ports [list [[[lindex [$bterm getBPins] 0] getBBox] xCenter] $bterm]
  }
}

foreach pair [lsort -integer -index 0 $ports] {
  lassign $pair port_x bterm
  set name [$bterm getName]
  set net [$bterm getNet]
  set centre [expr {($port_x - $row_x0) / $site_width - $buffer_sites / 2}]
  set best {}
  set best_cost inf
  set row_index 0
  foreach row $north_rows {
    set y [[$row getBBox] yMin]
    for {set step 0} {$step < $row_sites && $step < $best_cost} {incr step} {
      set found ""
      foreach first [list [expr {$centre + $step}] [expr {$centre - $step}]] {
        if {[sites_free $taken $y $first $buffer_sites $row_sites]} {
          set found $first
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$step + $row_index}]
        if {$cost < $best_cost} {
          set best [list $row $found $y]
          set best_cost $cost
        }
        break
      }
    }
    incr row_index
  }
  if {![llength $best]} {
    error "no room in the north rows for the buffer of $name"
  }
  lassign $best row first y
  for {set site $first} {$site < $first + $buffer_sites} {incr site} {
    dict set taken $y,$site 1
  }

  set partition_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "port $name reaches no partition pin"
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set buffer [odb::dbInst_create $block $north_master port_$label]
  set inner [odb::dbNet_create $block port_${label}_net]
  $partition_pin disconnect
  $partition_pin connect $inner
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set x [expr {$row_x0 + $first * $site_width}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend north_buffers port_$label
  lappend north_nets [$net getName] port_${label}_net
  set worst_offset [expr {max($worst_offset, abs($x + [$north_master getWidth] / 2 - $port_x))}]
}
puts [format "north port buffers: %d, at most %.2f um beside their port" [llength $north_buffers] \
  [ord::dbu_to_microns $worst_offset]]
set_dont_touch [get_cells $north_buffers]
set_dont_touch [get_nets $north_nets]

# GLOBAL PLACEMENT
# Timing weights the nets, but the placer keeps none of its trial buffers.
# They belong to no fence, and with them the overflow stayed at 0.2. The
# long spine nets are buffered after placement instead, and the scan enable
# gets its own tree once the chains are known.
set scan_enable [[$block findBTerm scan_en] getNet]
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(TOP_DENSITY)

# SPARE CELLS
# Groups follow the placed logic, so most stand in the west region, and
# every 60 um of spine holds one as a floor, near the partitions' edge. No
# group stands on the rows that the clock trunk, its root and its taps take
# later, since a fixed spare there would push a trunk buffer off its place.
if {[info exists ::env(TOP_SPARE_GROUPS)]} {
  source [file join [file dirname [info script]] .. spares.tcl]
  lassign [dict get $areas spine] spine_x1 spine_y1 spine_x2 spine_y2
  set segment [um $::env(TOP_SPARE_SPINE_UM)]
  set floor_y [expr {$spine_y2 - [um $::env(TOP_SPARE_SPINE_OFFSET_UM)]}]
  # A floor group goes to its segment's middle, or as far from the station's
  # registers as its segment allows where that is within a flop's reach.
  # Spare flops in the spine changed the station's chains and its clock
  # tap's sinks, and each time a few spine nets came out some 400 ps slow
  # after global routing.
  set reach [um $::env(TOP_SPARE_FLOP_UM)]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && [lindex [spare_centre $inst] 0] > $spine_x1} {
      lappend registers [lindex [spare_centre $inst] 0]
    }
  }
  set floors {}
  for {set x $spine_x1} {$x < $spine_x2} {incr x $segment} {
    set x2 [expr {min($x + $segment, $spine_x2)}]
    set point_x [expr {($x + $x2) / 2}]
    foreach register_x $registers {
      if {abs($point_x - $register_x) <= $reach} {
        set point_x [expr {$point_x < $register_x ? max($x, $register_x - $reach - [um 1]) \
                                                  : min($x2 - 1, $register_x + $reach + [um 1])}]
      }
    }
    lappend floors [list [list $x $spine_y1 $x2 $spine_y2] [list $point_x $floor_y]]
  }
  set logic_count [llength [spare_logic_cells $block]]
  set groups [expr {max($::env(TOP_SPARE_GROUPS), int(ceil(0.01 * $logic_count / 13.0)))}]
  set centres [spare_centres $block $groups $floors]

  set trunk_y [expr {($spine_y1 + $spine_y2) / 2}]
  set margin [um $::env(TOP_SPARE_TRUNK_MARGIN_UM)]
  set bands {}
  foreach offset [list 0 $::env(TOP_TRUNK_ROOT_OFFSET_UM) $::env(TOP_TAP_OFFSET_UM)] {
    set y [expr {$trunk_y + [um $offset]}]
    lappend bands [list [expr {$y - $margin}] [expr {$y + $margin}]]
  }
  set centres [lmap centre $centres {
    lassign $centre x y
    foreach band $bands {
      lassign $band low high
      if {$y > $low && $y < $high} {
        set y [expr {$y - $low < $high - $y ? $low : $high}]
      }
    }
    list $x $y
  }]
  set lines [insert_spares $block $centres [[$block findBTerm clk] getNet] $scan_enable \
    [um $::env(TOP_SPARE_FLOP_UM)]]
  set report [open $::top_dir/4_gpl.spares.rpt w]
  puts $report "logic cells $logic_count, groups [llength $centres] ($groups by density)"
  puts $report [join $lines \n]
  close $report
  puts "spare cells: [llength $centres] groups for $logic_count logic cells"
}

# SCAN CHAINS
# Chain c runs from scan_in[c] through partitions 0 to 7 as the RTL wires
# them, and from partition 7 through the top's own flops and a port buffer
# to scan_out[c], so only the scan_out ports are rewired. The top's flops
# are shared out in bands of equal count from south to north, chain 0
# lowest, so the station flops in the spine join chain 0. Within a band each
# step goes to the nearest flop not yet taken, from partition 7's scan_out
# pin on.
proc centre {object} {
  set box [$object getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
  }
  return [$output getNet]
}

set chains $::env(TOP_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 1] $inst]
  }
}
set flops [lmap pair [lsort -integer -index 0 $flops] {lindex $pair 1}]

# With TOP_CHAIN_STATIONS the flops of the spine's stations are dealt out to
# every chain in turn instead, ahead of its band, so that each return from
# partition 7 reaches a station half way along the spine before it crosses
# to the west region. At 714 ps the direct returns of about 880 um missed
# setup in func, wire and repeaters taking some 480 ps.
set station_flops {}
if {$::env(TOP_CHAIN_STATIONS)} {
  set west_x2 [lindex [dict get $areas west] 2]
  set west_flops {}
  foreach flop $flops {
    if {[lindex [centre $flop] 0] > $west_x2} {
      lappend station_flops $flop
    } else {
      lappend west_flops $flop
    }
  }
  set flops $west_flops
}
set count [llength $flops]
set parts [partitions]
set report [open $::top_dir/4_gpl.chains.rpt w]

set port_buffer_master [$db findMaster $::env(TOP_PORT_BUFFER)]
set last_part [lindex $parts end]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  for {set index $chain} {$index < [llength $station_flops]} {incr index $chains} {
    lappend band [lindex $station_flops $index]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
  set order [lmap part $parts {$part getName}]

  # The port keeps its net, and partition 7's pin moves to a net of its own.
  set part_out [$last_part findITerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  if {[$part_out getNet] ne $port_net} {
    error "[$last_part getName]/scan_out\[$chain\] does not drive scan_out\[$chain\]"
  }
  $part_out disconnect
  set net [odb::dbNet_create $block "[$last_part getName]_scan_out\[$chain\]"]
  $part_out connect $net

  lassign [centre $part_out] x y
  while {[llength $band]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $band {
      lassign [centre $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $band $best]
    set band [lreplace $band $best $best]
    lassign [centre $flop] x y
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    lappend order [$flop getName]
  }

  # The last flop reaches its port through a buffer beside the pin.
  set buffer [odb::dbInst_create $block $port_buffer_master port_scan_out_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [centre [lindex [$scan_out getBPins] 0]] port_x port_y
  $buffer setLocation [expr {[lindex [dict get $areas west] 0] + [um 0.5]}] $port_y
  $buffer setPlacementStatus PLACED
  lappend order [$buffer getName]

  puts $report "chain $chain: [expr {[llength $order] - [llength $parts] - 1}] top flops"
  puts $report "  [join [concat [$scan_in getName] $order [$scan_out getName]] "\n  "]"
}
close $report

# SCAN ENABLE TREE
# The enable's loads are halved by location, across the longer side, until
# each group fits the fanout. Each group gets a buffer at its centre, kept
# inside the west region or the spine, and the buffers are grouped the same
# way until the port drives no more than the fanout.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [centre $load] 0}]
  set ys [lmap load $loads {lindex [centre $load] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap load $loads {
    list [lindex [centre $load] $axis] $load
  }]] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $fanout] \
                 [split_loads [lrange $sorted $half end] $fanout]]
}

proc inside_rows {x y areas} {
  set best {}
  set best_distance inf
  foreach name {west spine} {
    lassign [dict get $areas $name] x1 y1 x2 y2
    set near_x [expr {min(max($x, $x1), $x2)}]
    set near_y [expr {min(max($y, $y1), $y2)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $near_x $near_y]
      set best_distance $distance
    }
  }
  return $best
}

# Half the perimeter around a group's loads.
proc span {loads} {
  set xs [lmap load $loads {lindex [centre $load] 0}]
  set ys [lmap load $loads {lindex [centre $load] 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set fanout $::env(TOP_SCAN_FANOUT)
set held_groups {}
set buffer_master [$db findMaster $::env(TOP_SCAN_BUFFER)]
set loads [$scan_enable getITerms]
set level 0
while {[llength $loads] > $fanout} {
  set next {}
  set index 0
  foreach loads_of_group [split_loads $loads $fanout] {
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach load $loads_of_group {
      lassign [centre $load] x y
      incr sum_x $x
      incr sum_y $y
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    set size [llength $loads_of_group]
    $buffer setLocation {*}[inside_rows [expr {$sum_x / $size}] [expr {$sum_y / $size}] $areas]
    $buffer setPlacementStatus PLACED
    if {$level == 0 && [span $loads_of_group] < [um $::env(TOP_SCAN_HELD_UM)]} {
      lappend held_groups [$buffer getName] [$net getName]
    }
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set loads $next
  incr level
}

# Groups of flops closer together than TOP_SCAN_HELD_UM keep the buffer and
# net they got here. In the 1.4 GHz grade's top the later repairs had merged
# such groups, one ending with 37 loads behind a BUFx2, over the cells'
# 320 ps slew limit.
foreach {buffer net} $held_groups {
  set_dont_touch [get_cells $buffer]
  set_dont_touch [get_nets $net]
}
puts "scan enable: [expr {[llength $held_groups] / 2}] groups held"

# DESIGN RULES
# The fences go once global placement has used them. A buffer joins the
# fence of its driver, so the long spine nets could not be buffered along
# the spine while they stand.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The fanout bound gives the west reset, which reaches some 1,200
# registers, a shallow tree. Without it the path to the reset-gated outputs
# ran through five levels of buffers and missed by 36 ps.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

check_supplies
check_constrained
write_stage 4_gpl
