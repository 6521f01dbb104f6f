# PORT-FACING REGISTERS
# A register faces the ports when it captures from an input pin or launches
# to an output pin through any number of gates, scan ports included. The
# walk stops at registers, clock gates and macros, and leaves clk and scan_en
# to their own trees.
proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[is_register $inst] || [string match ICG* [$master getName]] || [$master isBlock]}]
}

proc port_registers {block} {
    set roles [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set queue [list $net]
            set seen [dict create]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        if {[[$iterm getMTerm] getName] ne "CLK"} {
                            dict lappend roles [$inst getName] in
                        }
                    } elseif {![is_stop $inst]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend queue [$output getNet]
                            }
                        }
                    }
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set queue [list $net]
            set seen [dict create]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        dict lappend roles [$inst getName] out
                    } elseif {![is_stop $inst]} {
                        foreach input [$inst getITerms] {
                            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                                lappend queue [$input getNet]
                            }
                        }
                    }
                }
            }
        }
    }
    set result [dict create]
    dict for {name list} $roles {
        set list [lsort -unique $list]
        dict set result $name [expr {[llength $list] > 1 ? "both" : $list}]
    }
    return $result
}
