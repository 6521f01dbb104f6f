set previous_checkpoint $::env(PART_PLACE)/5_dpl.odb
source [file join [file dirname [info script]] load_corners.tcl]
read_sdc $::env(PART_SDC)
set reports $::env(PART_ROUTE)/6_cts

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The clock is left to the
# tree, and scan_en, which case analysis holds here, already drives its own
# buffer tree.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# One tree from the clk pin reaches the flops, the six lane clock gates and
# the four SRAMs, and the gated branches are balanced against the rest. The
# SRAMs' clock pins stay on the register tree, each on a leaf of its own, so
# that they are clocked with their flops and not on a separate macro tree.
# The slew aim at the slow corner keeps the registers' clock pins under the
# kit's limit at the typical corner.
clock_tree_synthesis \
    -buf_list $::env(PART_CTS_BUFFERS) \
    -root_buf $::env(PART_CTS_ROOT_BUFFER) \
    -max_slew $::env(PART_CTS_SLEW) \
    -no_gate_clones

# Every SRAM clock pin must hang on a tree buffer of its own, and reach the
# clock port through buffers alone, never through a lane's clock gate.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set clock_net [[$block findBTerm clk] getNet]
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $sram]
    set net [[[$block findInst $name] findITerm clk] getNet]
    set leaf [driver_of $net]
    if {$leaf eq "" || [llength [$net getITerms]] != 2} {
        error "$name: clock pin does not have a tree buffer of its own"
    }
    while {$net ne $clock_net} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "$name: clock pin reaches the clock port through [expr {$driver eq "" ? "no driver" : [$driver getName]}]"
        }
        set net [[$driver findITerm A] getNet]
    }
    puts "$name: clock from [$leaf getName] ([[$leaf getMaster] getName])"
}

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement
report_clock_latency > $reports.clock.rpt
report_clock_skew >> $reports.clock.rpt
repair_design
repair_timing -setup -setup_margin $::env(PART_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(PART_HOLD_MARGIN)

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supplies $block
check_constrained

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -corner $corner >> $reports.clock.rpt
    report_clock_skew -corner $corner >> $reports.clock.rpt
}
report_stage $reports

# CHECKPOINT
write_db $::env(PART_ROUTE)/6_cts.odb
write_def $::env(PART_ROUTE)/6_cts.def
