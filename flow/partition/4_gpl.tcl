set previous_stage 3_scan
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PART_SDC)

# GLOBAL PLACEMENT
# The scan enable is kept out of the placer's own buffering, so that it gets
# the tree built below.
set scan_enable [[$block findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable getName]]
global_placement -timing_driven -routability_driven -density $::env(PART_GPL_DENSITY)
unset_dont_touch [get_nets [$scan_enable getName]]

# SPARE CELLS
# Groups follow the placed logic, with the 1% share and one group in every
# tile of the core that holds logic as floors. They go in before the chains,
# which then take their flops.
if {[info exists ::env(PART_SPARE_GROUPS)]} {
    source [file join [file dirname [info script]] .. spares.tcl]
    set core [$block getCoreArea]
    set tile [ord::microns_to_dbu $::env(PART_SPARE_TILE_UM)]
    set floors {}
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $tile} {
        for {set y [$core yMin]} {$y < [$core yMax]} {incr y $tile} {
            lappend floors [list [list $x $y [expr {$x + $tile}] [expr {$y + $tile}]] {}]
        }
    }
    set logic_count [llength [spare_logic_cells $block]]
    set groups [expr {max($::env(PART_SPARE_GROUPS), int(ceil(0.01 * $logic_count / 13.0)))}]
    set centres [spare_centres $block $groups $floors]
    set lines [insert_spares $block $centres [[$block findBTerm clk] getNet] $scan_enable \
        [ord::microns_to_dbu $::env(PART_SPARE_FLOP_UM)]]
    set report [open $::env(PART_PLACE)/4_gpl.spares.rpt w]
    puts $report "logic cells $logic_count, groups [llength $centres] ($groups by density)"
    puts $report [join $lines \n]
    close $report
    puts "spare cells: [llength $centres] groups for $logic_count logic cells"
}

# SCAN CHAINS
# The flops are cut into as many vertical strips as there are chains, with
# equal counts. Each chain climbs the west half of its strip and comes down
# the east half, so it starts and ends near its pins on the south edge.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {axis insts {order -increasing}} {
    set keyed [lmap inst $insts {list [lindex [centre $inst] $axis] $inst}]
    return [lmap pair [lsort -real -index 0 $order $keyed] {lindex $pair 1}]
}

proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_qn]
        $output connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. That tie, and any buffer between it and
# the port, is removed before the chain takes over the port.
proc free_port {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if {[regexp {^BUF} $master_name]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$input getITerms]] == 1} {
                free_port $input
                odb::dbNet_destroy $input
            }
        } elseif {[regexp {^TIE} $master_name] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
        } else {
            error "[$net getName] is driven by [$driver getName] ($master_name), not by a tie"
        }
    }
}

set db [ord::get_db]
set chains $::env(PART_SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flops [sort_by 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [sort_by 1 [lrange $strip 0 [expr {$half - 1}]]] \
                      [sort_by 1 [lrange $strip $half end] -decreasing]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $block $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    if {$port_net ne "NULL" && [llength [$port_net getBTerms]] > 1} {
        $scan_out disconnect
        set port_net NULL
    }
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_out_$chain]
        $scan_out connect $port_net
    }
    free_port $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $::env(PART_SCAN_BUFFER)] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: [llength $order] flops"
}

# SCAN ENABLE TREE
# The enable pins are split by location into groups of at most the fanout
# given, each behind a buffer at its centre, and the buffers are grouped in
# the same way until the port drives no more than that.
proc groups {loads fanout} {
    set count [llength $loads]
    if {$count <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex [centre [$load getInst]] 0}]
    set ys [lmap load $loads {lindex [centre [$load getInst]] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap load $loads {list [lindex [centre [$load getInst]] $axis] $load}]
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set parts [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {($parts / 2) * $count / $parts}]
    return [concat [groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
                   [groups [lrange $sorted $cut end] $fanout]]
}

set fanout $::env(PART_SCAN_EN_FANOUT)
set loads [$scan_enable getITerms]
set level 0
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [groups $loads $fanout] {
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        set buffer [odb::dbInst_create $block [$db findMaster $::env(PART_SCAN_BUFFER)] scan_en_buffer_${level}_$index]
        set x 0
        set y 0
        foreach load $group {
            lassign [centre [$load getInst]] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            $load disconnect
            $load connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr index
    }
    puts "scan enable level $level: $index buffers"
    set loads $next
    incr level
}

# CHECKS
check_supplies $block
check_constrained

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

# CHECKPOINT
write_db $::env(PART_PLACE)/4_gpl.odb
write_def $::env(PART_PLACE)/4_gpl.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(PART_PLACE)/4_gpl.v
