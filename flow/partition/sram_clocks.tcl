# SRAM CLOCK PATHS
# Every SRAM clock pin reaches the clock port through buffers and exactly one
# clock gate, the gate of its own wrapper (u_ram and u_clock_gate side by
# side), and that gate drives the pin alone. A lane gate or any other gate on
# the way is an error, since the SRAM would then be clocked off its flops'
# tree, and so is a pin with no gate at all.
proc sram_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc check_sram_clocks {block} {
    set clock_net [[$block findBTerm clk] getNet]
    set checked 0
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set own_gate [regsub {u_ram$} $name u_clock_gate.u_icg]
        set pin_net [[$inst findITerm clk] getNet]
        if {$pin_net eq "NULL"} {
            error "$name: clock pin is not connected"
        }

        set net $pin_net
        set gates {}
        while {$net ne $clock_net} {
            set driver [sram_clock_driver $net]
            if {$driver eq ""} {
                error "$name: clock pin reaches no driver before the clock port"
            }
            set master [[$driver getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set net [[$driver findITerm A] getNet]
            } elseif {[regexp {^ICG} $master]} {
                lappend gates [$driver getName]
                set net [[$driver findITerm CLK] getNet]
            } else {
                error "$name: clock pin reaches the clock port through [$driver getName] ($master)"
            }
        }
        if {![llength $gates]} {
            error "$name: clock pin reaches the clock port through buffers alone, not through $own_gate"
        }
        if {$gates ne [list $own_gate]} {
            error "$name: clock pin reaches the clock port through the gates [join $gates {, }],\
                not through $own_gate alone"
        }

        set leaf [sram_clock_driver $pin_net]
        if {[llength [$pin_net getITerms]] != 2} {
            error "$name: clock pin shares its net [$pin_net getName] with\
                [expr {[llength [$pin_net getITerms]] - 2}] other pins"
        }
        puts "$name: clock from [$leaf getName] ([[$leaf getMaster] getName]) through its own gate"
        incr checked
    }
    if {$checked != 4} {
        error "$checked SRAM clock pins checked, 4 expected"
    }
}
