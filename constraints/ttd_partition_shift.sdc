# SIGN-OFF PROCEDURES
# Port budgets count from the mean clock arrival at the registers, which the
# sign-off command's own procedures measure once the tree is built. They are found
# two folders above the real path of the signoff command on PATH, unless the
# caller has already named its folder in signoff_home.
if {[info commands at_mean_arrival] eq ""} {
    if {![info exists ::signoff_home]} {
        set ::signoff_home ""
        foreach folder [split $::env(PATH) :] {
            if {[file isfile $folder/signoff]} {
                set ::signoff_home [file dirname [file dirname [file dirname [file normalize $folder/signoff/sdc.tcl]]]]
                break
            }
        }
    }
    if {![file isfile $::signoff_home/sdc.tcl]} {
        error "ttd_partition_shift.sdc: sdc.tcl of the signoff command not found (PATH holds no signoff, or signoff_home is wrong)"
    }
    source $::signoff_home/sdc.tcl
}

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical Liberty view only, which stands in at every corner,
# so they are derated twice as much as the kit's cells.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# MODE
# The chains shift in this mode. scan_en is not held: a tester changes it
# between the last shift and the capture, at the shift clock, so it is timed
# as data from its port to every scan flip-flop's scan enable and every
# clock gate's test enable, under the budgets below. With the enable
# free, both inputs of each scan flip-flop are timed at 10 ns.

# PORT DRIVERS AND LOADS
# Timing views of the block are written with sdc_without_drivers set, because
# the view would otherwise count the clock port's driver into every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# ALL PORTS
# Shift runs at 100 MHz, and no hop of the chains or the spine between the
# top and a partition, or between two partitions, needs more than 1 ns.
# Every port gets the top's 3 ns each way, which leaves both sides about
# 4 ns, and scan_en more, below.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Hold from rdo_ready is kept 20 ps inside, as in func, since the first flat
# run missed it by 3.8 ps in shift too.
set_input_delay {*}$outside -min -20 [get_ports rdo_ready]

# scan_en runs from the top's west port through the top's enable tree to all
# eight partitions, which takes up to 1.9 ns at SS to u_part7 in the 1.2 GHz
# top and 2.2 ns in the 1.4 GHz one (flat timing of the routed tops). The
# partition therefore takes it 2.5 ns after the top's 3 ns.
set_input_delay {*}$outside -max 5500 [get_ports scan_en]
