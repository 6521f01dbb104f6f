# A routed partition is read with its extracted wires, one corner a session,
# as its timing views are written.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PORT_CORNER)
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        set path [lindex [glob -nocomplain $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] 0]
        if {$path eq ""} {
            error "port paths: no library $name"
        }
        read_liberty $path
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach file {11_final.odb ttd_partition.spef} {
    if {![file isfile $::env(PORT_FINAL)/$file]} {
        error "port paths: no $file in $::env(PORT_FINAL)"
    }
}
read_db $::env(PORT_FINAL)/11_final.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] port_registers.tcl]
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_FINAL)/ttd_partition.spef
set delay [expr {$corner eq "SS" ? "max" : "min"}]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# PATHS
# For each port, the worst path at the corner's check (setup and late
# output delay at SS, hold and early output delay at FF), cut into the clock
# arrival at the register, the register's own time (setup, hold or clock to
# output), the port cell, the other cells and the wires.
set out [open $::env(PORT_PATHS) w]
puts $out [join {port direction register clock register_time data port_cell cells wire total path} \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk scan_en} || $direction ni {input output}} {
        continue
    }
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        error "port paths: no timed path at $name"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set cells {}
    set arcs {}
    set wire_delay 0.0
    set previous_inst ""
    set previous_arrival ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
        if {$previous_arrival ne "" && $inst ne "" && $inst eq $previous_inst} {
            lappend arcs [expr {$arrival - $previous_arrival}]
        } elseif {$previous_arrival ne ""} {
            set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
        }
        if {$inst ne "" && $inst ne $previous_inst} {
            lappend cells "$inst:[get_property [get_cells $inst] ref_name]"
        }
        set previous_inst $inst
        set previous_arrival $arrival
    }
    # The port cell is the first cell of an input's path and the last of an
    # output's; the register's own arc is not in the list.
    set port_cell [expr {$direction eq "input" ? [lindex $arcs 0] : [lindex $arcs end]}]
    set inner [expr {$direction eq "input" ? [lrange $arcs 1 end] : [lrange $arcs 0 end-1]}]
    set cell_delay [expr {[llength $inner] ? [tcl::mathop::+ {*}$inner] : 0.0}]
    if {$direction eq "input"} {
        set register [get_full_name [get_property $end endpoint]]
        set clock [ps [$end target_clk_delay]]
        set data [ps [expr {[$end data_arrival_time] - [get_property [lindex $points 0] arrival] * 1e-12}]]
        set register_time [ps [$end margin]]
        set total [expr {$delay eq "max" ? $data + $register_time - $clock : $clock + $register_time - $data}]
    } else {
        set inst [get_cells -of_objects [get_property $end startpoint]]
        set register [get_full_name $inst]
        set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        set clock [format %.1f [get_property $clock_pin arrival_${delay}_rise]]
        set output_time [get_property [lindex $points 0] arrival]
        set register_time [format %.1f [expr {$output_time - $clock}]]
        set total [ps [$end data_arrival_time]]
        set data [format %.1f [expr {$total - $output_time}]]
    }
    puts $out [join [list $name $direction $register $clock $register_time $data [format %.1f $port_cell] \
        [format %.1f $cell_delay] [format %.1f $wire_delay] [format %.1f $total] [join $cells " "]] \t]
}
close $out

# CLOCK ARRIVALS
# Early and late arrival at each port-facing register, and the gate, if any,
# that its clock passes.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "-"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return "-"
}

set lines {}
dict for {name role} [port_registers $block] {
    set inst [$block findInst $name]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    lappend lines [join [list [string map {\\ ""} $name] $role [format %.1f [get_property $pin arrival_min_rise]] \
        [format %.1f [get_property $pin arrival_max_rise]] [string map {\\ ""} [clock_gate_of $inst]]] \t]
}
set out [open $::env(PORT_ARRIVALS) w]
puts $out [join {register role early late gate} \t]
foreach line [lsort -dictionary $lines] {
    puts $out $line
}
close $out
