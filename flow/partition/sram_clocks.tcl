# SRAM CLOCK PATHS
# Every SRAM clock pin hangs on a driver of its own and reaches the clock port
# through buffers and exactly one clock gate, the gate of its own wrapper
# (u_ram and u_clock_gate side by side). A lane gate or any other gate on the
# way is an error, since the SRAM would then be clocked off its flops' tree.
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
        set net [[$inst findITerm clk] getNet]
        set leaf [sram_clock_driver $net]
        if {$leaf eq "" || [llength [$net getITerms]] != 2} {
            error "$name: clock pin does not have a driver of its own"
        }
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
        if {$gates ne [list $own_gate]} {
            error "$name: clock pin reaches the clock port through the gates {$gates}, not through $own_gate alone"
        }
        puts "$name: clock from [$leaf getName] ([[$leaf getMaster] getName]) through its own gate"
        incr checked
    }
    if {$checked != 4} {
        error "$checked SRAM clock pins checked, 4 expected"
    }
}
