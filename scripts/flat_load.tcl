# Both levels read flat at one corner: the top's netlist links the
# partition's netlist under each u_part<i>, and each instance takes the
# partition's parasitics under its own path.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHK_CORNER)
set report_file [open $::env(CHK_REPORT) w]

proc say {text} {
    puts $text
    puts $::report_file $text
    flush $::report_file
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "missing input $path"
    }
}

# LIBRARIES
# Standard cells first, since the first library sets the time unit (ps)
# that the SDC is written in.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        set path [lindex [glob -nocomplain $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] 0]
        need_file $path
        read_liberty $path
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLISTS
need_file $::env(CHK_PART_NETLIST)
need_file $::env(CHK_TOP_NETLIST)
read_verilog $::env(CHK_PART_NETLIST)
read_verilog $::env(CHK_TOP_NETLIST)
sta::redirect_string_begin
set linked [link_design palila_ttd]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {!$linked} {
    error "palila_ttd did not link"
}

# Only the kit's physical cells, which carry no timing, may stay black boxes.
set physical {}
foreach {all master} [regexp -all -inline {module (\S+) not found} $link_messages] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
        error "the netlists have no module or library cell $master"
    }
    lappend physical $master
}

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ttd_partition" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
    error "partition instances are {$partitions}, not u_part0 to u_part7"
}
foreach name $partitions {
    if {![get_property [get_cells $name] is_hierarchical]} {
        error "$name is not linked to the partition's netlist"
    }
}

# PARASITICS
need_file $::env(CHK_TOP_SPEF)
need_file $::env(CHK_PART_SPEF)
# Every message of the SPEF reader is a net whose parasitics were not taken,
# such as a node named like a pin where an instance and a net share a name.
sta::redirect_string_begin
read_spef $::env(CHK_TOP_SPEF)
foreach name $partitions {
    read_spef -path $name $::env(CHK_PART_SPEF)
}
set spef_messages [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]

# CONSTRAINTS
# The partitions' own constraints are not read: their paths are timed by the
# top's clock and port budgets once the levels are flat.
need_file $::env(CHK_SDC)
set ::clock_tree_built $::env(CHK_PROPAGATED)
read_sdc $::env(CHK_SDC)

# ANNOTATION
# A driver without parasitics is allowed only where its net has no load,
# such as an adder's unused carry output.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name]} {
        if {[get_pins -quiet $pin_name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        } elseif {[get_ports -quiet $pin_name] ne ""} {
            set net [get_nets -quiet $pin_name]
        } else {
            error "unannotated driver $pin_name is neither a pin nor a port"
        }
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend unannotated $pin_name
        }
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count"
}

proc check_parasitics {} {
    set misses 0
    if {[llength $::spef_messages]} {
        say "FAIL  parasitics: the SPEF reader gave [llength $::spef_messages] warnings, such as"
        foreach line [lrange $::spef_messages 0 2] {
            say "      $line"
        }
        incr misses
    }
    if {[llength $::unannotated]} {
        say "FAIL  parasitics: [llength $::unannotated] loaded nets have none, such as [lrange $::unannotated 0 2]"
        incr misses
    }
    if {!$misses} {
        say "pass  parasitics: every loaded net is annotated"
    }
    return $misses
}
