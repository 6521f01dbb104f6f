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

# GLOBAL PLACEMENT
# Timing weights the nets, but the placer keeps none of its trial buffers.
# They belong to no fence, and with them the overflow stayed at 0.2. The
# long spine nets are buffered after placement instead, and the scan enable
# gets its own tree once the chains are known.
set scan_enable [[$block findBTerm scan_en] getNet]
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(TOP_DENSITY)

# SCAN CHAINS
# The top's flops are shared out in bands of equal count from south to
# north, chain 0 lowest, so the station flops in the spine join chain 0.
# Within a band each step goes to the nearest flop not yet taken, from the
# chain's scan_in pin on. The chain then enters partition 0, passes the
# partitions in turn and leaves partition 7 to scan_out.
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

# Removes the tie or buffer that drives a net left without loads, and so
# on back through the buffer's input.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
      return
    }
    set driver [lindex $iterms 0]
    if {[llength $iterms] > 1 || ![$driver isOutputSignal]
        || ![regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set input [[$driver getInst] findITerm A]
    set before [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $before
  }
}

proc move_load {load net} {
  set old [$load getNet]
  $load disconnect
  $load connect $net
  if {$old ne "NULL" && $old ne $net} {
    drop_unloaded $old
  }
}

set chains $::env(TOP_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 1] $inst]
  }
}
set flops [lmap pair [lsort -integer -index 0 $flops] {lindex $pair 1}]
set count [llength $flops]
set parts [partitions]
set report [open $::top_dir/4_gpl.chains.rpt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan_in or scan_out port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  lassign [centre [lindex [$scan_in getBPins] 0]] x y
  set order {}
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

  foreach part $parts {
    move_load [$part findITerm "scan_in\[$chain\]"] $net
    set output [$part findITerm "scan_out\[$chain\]"]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$part getName]_scan_out\[$chain\]"]
    }
    set net [$output getNet]
    lappend order [$part getName]
  }
  set port_net [$scan_out getNet]
  if {$port_net ne $net} {
    $scan_out disconnect
    $scan_out connect $net
    if {$port_net ne "NULL"} {
      drop_unloaded $port_net
    }
  }
  puts $report "chain $chain: [expr {[llength $order] - [llength $parts]}] top flops"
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

set fanout $::env(TOP_SCAN_FANOUT)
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
    lappend next [$buffer findITerm A]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set loads $next
  incr level
}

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
