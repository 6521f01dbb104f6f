set previous_stage 2_pdn
source [file join [file dirname [info script]] load.tcl]

# SCAN FLOPS
# Every flop is swapped for its scan twin by hand, because scan_replace
# crashes on this kit. The twins are RVT SDFH cells, which have only QN, so
# a flop mapped with a Q output gets an inverter behind it. The scan enable
# goes straight to the port here and gets its buffer tree after placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_} $master_name -> size]} {
        set output QN
    } elseif {[regexp {^DFFHQx([0-9])_ASAP7_75t_} $master_name -> size]} {
        set output Q
    } elseif {[regexp {^SDFHx} $master_name]} {
        [$inst findITerm SE] connect $scan_enable
        incr kept
        continue
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        error "[$inst getName]: $master_name has no scan twin"
    } else {
        continue
    }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set result [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_R] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $scan_enable
    if {$output eq "QN" && $result ne "NULL"} {
        [$flop findITerm QN] connect $result
    } elseif {$result ne "NULL"} {
        set inverse [odb::dbNet_create $block ${name}_qn]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q]
        [$flop findITerm QN] connect $inverse
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $result
        incr inverted
    }
    incr swapped
}
puts "scan flops: $swapped swapped ($inverted with an inverter on Q), $kept already scan"
check_supplies $block

# TIMING
read_sdc $::env(PART_SDC)
report_worst_slack -max
report_tns

# CHECKPOINT
write_db $::env(PART_PLACE)/3_scan.odb
write_def $::env(PART_PLACE)/3_scan.def
