source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails follow the rows of the west region and the spine; the M5 and M6
# straps also cross the empty channels. M7 runs over the whole core: over
# the spine it joins M6 to the mesh, over the partitions it lands on their
# M6 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V7 cuts need 45 nm of space, which pdngen's default arrays do not
# leave. V8 needs the wider pitch to pass the layout's wire check.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partition -macro -cells $::env(TOP_PART_CELL) -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_pdn
