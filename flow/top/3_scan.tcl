source [file join [file dirname [info script]] common.tcl]

read_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# The top's own flops are swapped for SDFH twins of the same drive, as in the
# partition, because scan_replace fails on this kit. SDFH has only QN, so a
# flop with a Q output gets an inverter behind it. The partitions are left
# alone: their chains are inside their abstracts.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} $master_name -> drive]} {
    set output QN
  } elseif {[regexp {^DFFHQx(\d)_ASAP7_75t_} $master_name -> drive]} {
    set output Q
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

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$result ne "NULL" && $output eq "QN"} {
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
puts "scan flops: $swapped swapped, $inverted with an inverter on Q"

check_supplies
write_stage 3_scan
