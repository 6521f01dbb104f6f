# SPARE CELLS
# Groups of one mix, all RVT, each with a tie cell of its own. Gate inputs and
# the flop's D are tied low and gate outputs are left open. The flop is a scan
# flop on the clock and scan_en, and the chains take it like any other.
set ::spare_mix {
  inv0 INVx1 inv1 INVx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  and AND2x2 or OR2x2 aoi22 AOI22x1 oai22 OAI22x1 xor XOR2x2 buf BUFx4 flop SDFHx1
}
set ::spare_tie TIELOx1
set ::spare_vt _ASAP7_75t_R

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Standard cells that global placement has placed, without taps, fill,
# fixed cells and macros.
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    lassign [spare_centre $inst] x y
    lappend cells [list $x $y]
  }
  return $cells
}

# The point of the cell nearest to the cells' mean, so that a group always
# lands where logic stands.
proc spare_middle {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $cells]}]
  set mean_y [expr {$sum_y / [llength $cells]}]
  set best [lindex $cells 0]
  set best_distance inf
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# The cells are halved across the longer side of their spread, in
# proportion to the groups each half gets, until every part has one group.
proc spare_split {cells count} {
  if {$count <= 1 || [llength $cells] <= 1} {
    return [list [spare_middle $cells]]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set first [expr {$count / 2}]
  set cut [expr {max(1, round(double([llength $sorted]) * $first / $count))}]
  return [concat [spare_split [lrange $sorted 0 $cut-1] $first] \
                 [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spare_inside {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Group centres: the density split, then each floor box that holds logic
# cells but no centre gets one at its cells' middle. A floor box given with
# a point gets a centre there whether it holds logic or not.
proc spare_centres {block groups floors} {
  set cells [spare_logic_cells $block]
  set centres [spare_split $cells $groups]
  foreach floor $floors {
    lassign $floor box point
    set covered 0
    foreach centre $centres {
      if {[spare_inside $centre $box]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    if {$point ne ""} {
      lappend centres $point
      continue
    }
    set inside {}
    foreach cell $cells {
      if {[spare_inside $cell $box]} {
        lappend inside $cell
      }
    }
    if {[llength $inside]} {
      lappend centres [spare_middle $inside]
    }
  }
  return $centres
}

proc spare_near_sink {sinks x y radius} {
  foreach sink $sinks {
    lassign $sink sink_x sink_y
    if {hypot($sink_x - $x, $sink_y - $y) <= $radius} {
      return 1
    }
  }
  return 0
}

# Inserts a group at each centre, its cells side by side on the centre's
# row, for the detailed placer to legalize. Returns the report's lines.
proc insert_spares {block centres clock_net scan_net flop_radius} {
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core [$block getCoreArea]

  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential]} {
      lappend sinks [spare_centre $inst]
    }
  }

  set lines {}
  set group 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set with_flop [spare_near_sink $sinks $centre_x $centre_y $flop_radius]
    set members [list tie $::spare_tie]
    foreach {cell master_name} $::spare_mix {
      if {$cell ne "flop" || $with_flop} {
        lappend members $cell $master_name
      }
    }
    set width 0
    foreach {cell master_name} $members {
      incr width [[$db findMaster $master_name$::spare_vt] getWidth]
    }
    set x [expr {$centre_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($centre_y - [$core yMin]) / $row_height) * $row_height}]

    set low [odb::dbNet_create $block spare_${group}_low]
    foreach {cell master_name} $members {
      set master [$db findMaster $master_name$::spare_vt]
      if {$master eq "NULL"} {
        error "spare cells: no master $master_name$::spare_vt"
      }
      set inst [odb::dbInst_create $block $master spare_${group}_$cell]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$cell eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low
          }
        } elseif {$cell eq "flop"} {
          switch -- $pin {
            D   { $iterm connect $low }
            SE  { $iterm connect $scan_net }
            CLK { $iterm connect $clock_net }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$cell ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    lappend lines [format "spare_%d %.2f %.2f %s" $group [ord::dbu_to_microns $centre_x] \
      [ord::dbu_to_microns $centre_y] [expr {$with_flop ? "flop" : "no_flop"}]]
    incr group
  }
  return $lines
}

# After legalization the spares are fixed, so that later placement and
# repair leave them where they are.
proc fix_spares {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "spare cells fixed: $count"
}
