set previous_checkpoint $::env(PART_PLACE)/5_dpl.odb
source [file join [file dirname [info script]] load_corners.tcl]
read_sdc $::env(PART_SDC)
set reports $::env(PART_ROUTE)/6_cts

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The clock is left to the
# tree, and scan_en, which case analysis holds here, already drives its own
# buffer tree. Every output keeps the buffer of the budget's views, and no
# repair resizes it, since the load tables of those views (late at SS, early
# at FF) follow that cell.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(PART_OUTPUT_BUFFER)
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(PART_OUTPUT_BUFFER)} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# GATE PLACES
# The placer sees only the box of a gated clock net, so it leaves a gate
# anywhere inside it. Each gate is moved to the centre of the clock pins that
# it drives, so that its branch of the tree starts there and the gate sits
# beside its bank. Legalization then finds it a site.
foreach gate [clock_gates $block] {
    lassign [mean_place [sink_places $gate]] x y
    set box [$gate getBBox]
    $gate setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
}
detailed_placement

# CLOCK TREE
# One tree from the clk pin reaches the flops and the clock gates, and the
# gated branches are balanced against the rest. Each SRAM's clock pin hangs
# on the gate of its own wrapper, which sits on the register tree, so that the
# SRAMs are clocked with their flops and not on a separate macro tree.
# The slew aim at the slow corner keeps the registers' clock pins under the
# kit's limit at the typical corner.
clock_tree_synthesis \
    -buf_list $::env(PART_CTS_BUFFERS) \
    -root_buf $::env(PART_CTS_ROOT_BUFFER) \
    -max_slew $::env(PART_CTS_SLEW) \
    -no_gate_clones

source [file join [file dirname [info script]] sram_clocks.tcl]
check_sram_clocks $block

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
report_gate_places $block $reports.gates.rpt

# CHECKPOINT
write_db $::env(PART_ROUTE)/6_cts.odb
write_def $::env(PART_ROUTE)/6_cts.def
