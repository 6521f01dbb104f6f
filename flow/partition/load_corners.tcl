# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7

# CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the
# fast corner in one session. The SRAMs' typical view stands in at both.
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $scene $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $scene $platform/lib/NLDM/fakeram_256x64.lib
}

# DESIGN
read_db $previous_checkpoint
set_routing_layers -signal $::env(PART_ROUTING_LAYERS)
set block [ord::get_db_block]

# WIRES
# Clock wires are estimated on M5, where the tree is routed, rather than by
# the platform's clock value, which is near M2's resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}

# STAGE REPORTS
proc report_stage {reports} {
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pins} -digits 1 > $reports.setup.rpt
    report_worst_slack -min > $reports.hold.rpt
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout input_pins} -digits 1 >> $reports.hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
    report_design_area
    foreach corner {slow fast} {
        puts "corner $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [worst_slack -min -corner $corner]] ps"
    }
    report_tns
}

# STAGE CHECKS
proc check_supplies {block} {
    global_connect
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose] > 0} {
        error "[llength $loose] supply pins unconnected, such as [lrange $loose 0 4]"
    }
}

proc check_route_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    puts "detailed route: $markers markers left"
    if {$markers > 0} {
        error "detailed route left $markers markers, see $report"
    }
}

proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
        puts $text
        error "unconstrained endpoints"
    }
}
