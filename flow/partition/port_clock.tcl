source [file join [file dirname [info script]] .. .. scripts port_registers.tcl]

# PORT CLOCK BRANCH
# A root buffer beside the clock pin and a chain of delay buffers next to it
# drive one net to every port-facing register. The tree builder then builds
# the branch below that net.
proc place_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    set box [$inst getBBox]
    $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc build_port_branch {block clock_net sinks buffer delay_buffers} {
    set db [ord::get_db]
    set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {[[$block getCoreArea] yMin] + 2000}]
    set root [place_buffer $block [$db findMaster $buffer] port_clock_root $x $y]
    [$root findITerm A] connect $clock_net
    set driver $root
    set stage 0
    foreach delay_buffer $delay_buffers {
        incr stage
        set net [clock_net $block port_clock_delay_${stage}_net]
        [$driver findITerm Y] connect $net
        set driver [place_buffer $block [$db findMaster $delay_buffer] port_clock_delay_$stage \
            $x [expr {$y + 1000 * $stage}]]
        [$driver findITerm A] connect $net
    }
    set net [clock_net $block port_clock]
    [$driver findITerm Y] connect $net
    foreach sink $sinks {
        $sink connect $net
    }
    puts "port clock: [llength $sinks] registers behind a root and $stage delay buffers"
    return $net
}

# RELEASE 1.0 PLACES
# Lines of the places table whose first word is the kind given.
proc port_places {kind} {
    set file [open $::env(PART_PORT_PLACES)]
    set lines {}
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq $kind} {
            lappend lines [lrange $line 1 end]
        }
    }
    close $file
    if {![llength $lines]} {
        error "port places: no $kind line in $::env(PART_PORT_PLACES)"
    }
    return $lines
}

proc fix_place {inst master x y orient} {
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# A register's name ends in the kind of flop that synthesis mapped, which can
# differ from release 1.0's where a gate took over an enable, so registers
# are matched on the name before that ending.
proc register_finder {block} {
    set ::register_names [dict create]
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            dict set ::register_names [register_base [$inst getName]] $inst
        }
    }
}

proc register_base {name} {
    return [string map {\\ ""} [regsub {\$_[A-Z0-9_]+_$} $name ""]]
}

proc find_register {name} {
    set base [register_base $name]
    return [expr {[dict exists $::register_names $base] ? [dict get $::register_names $base] : "NULL"}]
}
