source [file join [file dirname [info script]] sram_clocks.tcl]
read_db $::env(PART_BAD_ODB)
set block [ord::get_db_block]
set bad_case $::env(PART_BAD_CASE)

proc find_inst {block name} {
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "no instance $name in $::env(PART_BAD_ODB)"
}

# The untouched design must pass, so that a failure below comes from the edit.
check_sram_clocks $block

# EDIT
# lane_gate hangs the SRAM on the gated clock of a lane, free_tree on the
# free tree net that feeds its own gate.
set sram [find_inst $block $::env(PART_BAD_SRAM)]
set own_gate [find_inst $block [regsub {u_ram$} $::env(PART_BAD_SRAM) u_clock_gate.u_icg]]
switch -- $bad_case {
    lane_gate {
        set culprit [find_inst $block $::env(PART_BAD_LANE_GATE)]
        set net [[$culprit findITerm GCLK] getNet]
        set expected [$culprit getName]
    }
    free_tree {
        set net [[$own_gate findITerm CLK] getNet]
        set expected "buffers alone"
    }
    default {
        error "unknown case $bad_case"
    }
}
set pin [$sram findITerm clk]
$pin disconnect
$pin connect $net
puts "$bad_case: [$sram getName] clock pin moved to net [$net getName]"

# CHECK
if {[catch {check_sram_clocks $block} message]} {
    puts "check_sram_clocks: $message"
    if {[string first $expected $message] < 0} {
        error "$bad_case: the check failed, but its error does not name $expected"
    }
    puts "$bad_case: the check failed naming $expected"
} else {
    error "$bad_case: the check passed an SRAM clocked off its own gate"
}
