source [file join [file dirname [info script]] flat_load.tcl]

set mode $::env(CHK_MODE)
set insertion_limit $::env(CHK_INSERTION_LIMIT_PS)
set skew_limit $::env(CHK_SKEW_LIMIT_PS)
set judge_insertion [expr {$corner in $::env(CHK_INSERTION_CORNERS)}]
if {!$::clock_tree_built} {
    error "the clock report needs propagated clocks (CHK_PROPAGATED=1)"
}
say "clock report of palila_ttd, corner $corner, mode $mode"
say "netlists: $::env(CHK_TOP_NETLIST), $::env(CHK_PART_NETLIST)"
say "parasitics: $::env(CHK_TOP_SPEF), $::env(CHK_PART_SPEF) under each u_part<i>"
if {[llength $physical]} {
    say "note: the kit's physical cells [join [lsort -unique $physical] {, }] have no timing and stay black boxes"
}
set misses [check_parasitics]
sta::worst_slack_cmd max

# CLOCK TREE
# The tree is traced from the clk port through every buffer, inverter and
# clock gate, and down through the partitions' clk pins, to the register
# clock pins. A clock gate is passed whether or not the mode lets the timer
# see edges through it, so that the shift mode's tree is the same as func's.
set port_net [get_nets clk]
set queue [list $port_net]
set nets_seen [dict create [get_full_name $port_net] 1]
set tree_nets [list $port_net]
set tree_pins {}
set flops {}
set macros {}
set repeaters 0
set gates 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {$inner eq ""} {
                error "no net inside [get_full_name $pin]"
            }
            if {![dict exists $nets_seen [get_full_name $inner]]} {
                dict set nets_seen [get_full_name $inner] 1
                lappend queue $inner
                lappend tree_nets $inner
            }
            continue
        }
        lappend tree_pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin is_register_clock]} {
            if {[string match fakeram* $master]} {
                lappend macros $pin
            } else {
                lappend flops $pin
            }
            continue
        }
        set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        if {$passes} {
            incr repeaters
        } elseif {[string match ICG* $master]} {
            set passes 1
            incr gates
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {!$passes && [get_property $output clocks] eq ""} {
                continue
            }
            set next [get_nets -quiet -of_objects $output]
            if {$next in {"" NULL} || [dict exists $nets_seen [get_full_name $next]]} {
                continue
            }
            dict set nets_seen [get_full_name $next] 1
            lappend queue $next
            lappend tree_nets $next
        }
    }
}
set registers [llength [all_registers -clock_pins -edge_triggered]]
if {[llength $flops] + [llength $macros] != $registers} {
    say "FAIL  tree: it reaches [expr {[llength $flops] + [llength $macros]}] of the $registers register clock pins"
    incr misses
}
say "clock tree: [llength $tree_pins] pins on [llength $tree_nets] nets, $repeaters buffers and inverters,\
     $gates clock gates, [llength $flops] flops, [llength $macros] SRAM clock pins"
if {$repeaters == 0} {
    say "note: no buffer or inverter drives the clock, so no tree has been built in these netlists"
}

# INSERTION DELAY AND SKEW
# Arrivals are the late rise arrivals at the flops' clock pins, with the
# SDC's derates. A gate held open by the shift mode's scan_en passes no
# edge in the timer, so arrivals are judged in func only.
proc owner {name} {
    if {[regexp {^(u_part\d)/} $name -> owner]} {
        return $owner
    }
    return top
}

# SRAM CLOCKS AGAINST THEIR FLOPS
# Each SRAM's clock arrival beside those of the flops that launch its
# address, write data, write enable and chip enable, and of the flops that
# capture its read data, as min-max. Ports and other SRAMs among them are
# left out.
proc flop_clock_times {cells} {
    set times {}
    foreach cell $cells {
        if {[string match fakeram* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || abs($arrival) > 1e20} {
                error "flop clock pin [get_full_name $pin] has no arrival"
            }
            lappend times $arrival
        }
    }
    return $times
}

proc time_range {times} {
    if {![llength $times]} {
        return "none"
    }
    return [format "%.1f-%.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc report_sram_clocks {clock_pins} {
    set groups {address ^addr_in data ^wd_in write ^we_in enable ^ce_in}
    say "SRAM clock pins against the flops of their pins, late rise arrivals in ps:"
    say [format "  %-40s %7s %13s %13s %13s %13s %13s" SRAM clock {*}[dict keys $groups] "read data"]
    foreach clock_pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $clock_pins] {
        set sram [get_cells -of_objects $clock_pin]
        set columns {}
        dict for {group pattern} $groups {
            set pins {}
            foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
                if {[regexp $pattern [get_property $pin lib_pin_name]]} {
                    lappend pins $pin
                }
            }
            if {![llength $pins]} {
                error "[get_full_name $sram] has no pin of its $group"
            }
            lappend columns [time_range [flop_clock_times [get_fanin -to $pins -flat -startpoints_only -only_cells]]]
        }
        set outputs [get_pins -of_objects $sram -filter "direction == output"]
        lappend columns [time_range [flop_clock_times [get_fanout -from $outputs -flat -endpoints_only -only_cells]]]
        say [format "  %-40s %7.1f %13s %13s %13s %13s %13s" [get_full_name $sram] \
            [get_property $clock_pin arrival_max_rise] {*}$columns]
    }
}

if {$mode eq "func"} {
    set arrivals {}
    set unclocked {}
    foreach pin $flops {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $unclocked]} {
        say "FAIL  arrivals: [llength $unclocked] flops have no clock arrival, such as [lrange $unclocked 0 2]"
        incr misses
    }
    if {![llength $arrivals]} {
        error "no flop has a clock arrival"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin

    say [format "%-8s %6s %10s %10s %10s %10s" owner flops "pin ps" "min ps" "mean ps" "max ps"]
    set pin_times {}
    foreach group [concat top $partitions] {
        set times [lmap item $arrivals {
            if {[owner [lindex $item 1]] ne $group} continue
            lindex $item 0
        }]
        if {![llength $times]} {
            say "FAIL  $group has no clocked flop"
            incr misses
            continue
        }

        # A partition's clock pin is a hierarchical pin, which the timer
        # doesn't time, so its arrival is read at the first cells behind it.
        set pin_text "-"
        if {$group ne "top"} {
            set loads [get_pins -quiet -of_objects [get_nets $group/clk] -filter "direction == input"]
            set load_times {}
            foreach load $loads {
                set arrival [get_property $load arrival_max_rise]
                if {$arrival ne "" && abs($arrival) < 1e20} {
                    lappend load_times $arrival
                }
            }
            if {![llength $load_times]} {
                say "FAIL  $group/clk reaches no timed cell"
                incr misses
            } else {
                set pin_time [tcl::mathfunc::min {*}$load_times]
                lappend pin_times $pin_time
                set pin_text [format %.1f $pin_time]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        say [format "%-8s %6d %10s %10.1f %10.1f %10.1f" $group [llength $times] $pin_text \
            [lindex $times 0] $mean [lindex $times end]]
    }
    if {[llength $pin_times]} {
        say [format "partition clock pins: %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$pin_times] \
            [tcl::mathfunc::max {*}$pin_times] [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
    }
    say "latest flops:"
    foreach item [lreverse [lrange $arrivals end-4 end]] {
        say [format "  %8.1f ps  %s" {*}$item]
    }
    say "earliest flops:"
    foreach item [lrange $arrivals 0 4] {
        say [format "  %8.1f ps  %s" {*}$item]
    }
    if {[llength $macros]} {
        set times [lsort -real [lmap pin $macros {get_property $pin arrival_max_rise}]]
        say [format "SRAM clock pins (not judged): %.1f to %.1f ps" [lindex $times 0] [lindex $times end]]
        report_sram_clocks $macros
    }

    if {$judge_insertion} {
        set verdict [expr {$latest > $insertion_limit ? "FAIL" : "pass"}]
        say [format "%s  insertion delay: %.1f ps at %s, limit %s ps" $verdict $latest $latest_pin $insertion_limit]
        incr misses [expr {$verdict eq "FAIL"}]
    } else {
        say [format "note: insertion delay %.1f ps, judged at %s only" $latest $::env(CHK_INSERTION_CORNERS)]
    }
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
    say [format "%s  skew: %.1f ps (%.1f to %.1f ps), limit %s ps" $verdict $skew $earliest $latest $skew_limit]
    incr misses [expr {$verdict eq "FAIL"}]
} else {
    say "note: insertion delay and skew are judged in func, where every clock gate passes edges"
}

# SLEW ON THE TREE
# A clock-path limit in any SDC of the project binds every pin of the tree.
# Without one, the pins are held to the Liberty limits, which the timer
# applies to each pin and reports per net.
set sdc_limit {}
foreach path $::env(CHK_SDC_FILES) {
    need_file $path
    set text [read [set channel [open $path]]]
    close $channel
    foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path.*$} $text] {
        say "limit: [file tail $path] sets set_max_transition $value -clock_path"
        if {$sdc_limit eq {} || $value < $sdc_limit} {
            set sdc_limit $value
        }
    }
}
if {$sdc_limit eq {}} {
    say "limit: no SDC sets set_max_transition -clock_path, so the tree is held to the kit's Liberty limits"
}

set worst_slew {0 none}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "no slew at [get_full_name $pin]"
    }
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
    }
}
set over [dict create]
set worst_slack {}
foreach net $tree_nets {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net $net
    set text [sta::redirect_string_end]
    if {![regexp {Pin (\S+) [v^]\s+max slew\s+([-0-9.]+)\s+slew\s+([-0-9.]+)\s+-+\s+Slack\s+([-0-9.]+)} $text -> pin limit slew slack]} {
        if {[string trim $text] eq "" || [regexp {^\s*max slew\s*$} $text]} {
            continue
        }
        error "can't read the slew check of [get_full_name $net]: $text"
    }
    if {$sdc_limit ne {} && $slew > $sdc_limit} {
        set slack [expr {$sdc_limit - $slew}]
        set limit $sdc_limit
    }
    if {$worst_slack eq {} || $slack < [lindex $worst_slack 0]} {
        set worst_slack [list $slack $pin $slew $limit]
    }
    if {$slack < 0} {
        dict set over $pin [format "%s %.1f ps over %s" $pin $slew $limit]
    }
}
if {$sdc_limit ne {}} {
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $sdc_limit} {
            dict set over [get_full_name $pin] [format "%s %.1f ps over %s" [get_full_name $pin] $slew $sdc_limit]
        }
    }
}
say [format "slew: worst %.1f ps at %s" {*}$worst_slew]
if {$worst_slack eq {}} {
    error "the timer checked no slew on the tree"
}
set verdict [expr {[dict size $over] ? "FAIL" : "pass"}]
say [format "%s  clock slew: least margin %.1f ps at %s (%.1f ps, limit %.1f ps), %d over the limit" \
         $verdict {*}$worst_slack [dict size $over]]
foreach line [lrange [dict values $over] 0 9] {
    say "  $line"
}
incr misses [expr {$verdict eq "FAIL"}]

say "clock report $corner $mode: [expr {$misses ? "$misses misses" : "every limit met"}]"
close $report_file
exit [expr {$misses ? 1 : 0}]
