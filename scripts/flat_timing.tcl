source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(CHK_MODE)
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
say "flat timing of palila_ttd, corner $corner, mode $mode, $clocks clocks"
say "netlists: $::env(CHK_TOP_NETLIST), $::env(CHK_PART_NETLIST)"
say "parasitics: $::env(CHK_TOP_SPEF), $::env(CHK_PART_SPEF) under each u_part<i>"
say "constraints: $::env(CHK_SDC)"
if {[llength $physical]} {
    say "note: the kit's physical cells [join [lsort -unique $physical] {, }] have no timing and stay black boxes"
}
set misses [check_parasitics]

# GROUPS
# Each partition instance owns its registers and macros. The top owns its
# own registers and its ports.
foreach name $partitions {
    dict set cells $name {}
}
dict set cells top {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(u_part\d)/} $name -> owner]} {
        dict lappend cells $owner $cell
    } else {
        dict lappend cells top $cell
    }
}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set inputs [get_ports $inputs]
set from_top [concat [dict get $cells top] $inputs]
set to_top [concat [dict get $cells top] [all_outputs]]

# Worst path of one kind, as {slack startpoint endpoint}, or an empty list
# where no constrained path matches.
proc worst {delay args} {
    set best {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path_end slack]
        if {$slack eq "" || abs($slack) > 1e20} {
            continue
        }
        if {$best eq {} || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path_end startpoint]] \
                          [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $best
}

proc lower {a b} {
    if {$a eq {}} { return $b }
    if {$b eq {}} { return $a }
    expr {[lindex $a 0] <= [lindex $b 0] ? $a : $b}
}

proc judge {item result} {
    if {$result eq {}} {
        say [format "FAIL  %-24s no constrained path" $item]
        return 1
    }
    lassign $result slack start end
    set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
    say [format "%s  %-24s %8.1f ps  %s -> %s" $verdict $item $slack $start $end]
    expr {$slack < 0}
}

# SLACK BY OWNER
set worst_setup {}
set worst_hold {}
foreach owner [concat $partitions top] {
    if {$owner eq "top"} {
        set from $from_top
        set to $to_top
    } else {
        set from [dict get $cells $owner]
        set to $from
    }
    if {![llength $from]} {
        error "$owner has no registers"
    }
    foreach {delay check} {max setup min hold} {
        set result [lower [worst $delay -from $from] [worst $delay -to $to]]
        incr misses [judge "$check $owner" $result]
        set worst_$check [lower [set worst_$check] $result]
    }
}

# PORTS OF EACH INSTANCE
foreach owner $partitions {
    set ports [get_pins -filter "name != clk" $owner/*]
    foreach {delay check} {max setup min hold} {
        incr misses [judge "$check ports $owner" [worst $delay -through $ports]]
    }
}

# SCAN ENABLE
# In shift, scan_en is data at the shift clock: it runs from its port through
# the top's enable tree and each partition's to every scan flip-flop's scan
# enable and every clock gate's test enable. Its worst setup and hold are
# judged, and its latest and earliest arrival at those pins is given from
# the port. In func it is held low, and nothing is reported.
if {$mode eq "shift"} {
    set scan_en [get_ports scan_en]
    foreach {delay check} {max setup min hold} {
        incr misses [judge "$check scan_en" [worst $delay -from $scan_en]]
    }
    foreach {delay word} {max latest min earliest} {
        set ends [find_timing_paths -path_delay $delay -from $scan_en -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        set best {}
        foreach path_end $ends {
            set points [get_property $path_end points]
            set span [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            if {$best eq {} || ($delay eq "max" ? $span > [lindex $best 0] : $span < [lindex $best 0])} {
                set best [list $span [get_full_name [get_property $path_end endpoint]]]
            }
        }
        if {$best eq {}} {
            say "FAIL  scan_en reaches no timed pin"
            incr misses
        } else {
            say [format "scan_en  %-8s %8.1f ps from the port, at %s, of %d timed pins" \
                     $word [lindex $best 0] [lindex $best 1] [llength $ends]]
        }
    }
}

# WHOLE DESIGN
# The groups above cover every path, since each one starts or ends at a
# register or a port. The design's worst paths are compared as a cross-check.
foreach {delay check} {max setup min hold} {
    set whole [worst $delay]
    set groups [set worst_$check]
    if {$whole eq {} || $groups eq {} || abs([lindex $whole 0] - [lindex $groups 0]) > 0.01} {
        say "FAIL  worst $check of the design, [lindex $whole 0] ps, is not that of its groups, [lindex $groups 0] ps"
        incr misses
    }
    incr misses [judge "$check whole design" $whole]
}

say "flat timing $corner $mode: [expr {$misses ? "$misses misses" : "every slack met"}]"
close $report_file
exit [expr {$misses ? 1 : 0}]
