set previous_stage 1_floorplan
source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps cross the whole core,
# over the SRAMs too, and the M6 straps become the supply pins that the top's
# M7 straps land on. The M5 offset of 0.1 um keeps the strap pair at the east
# edge of the west macros wholly over their supply bars, so each takes vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro. The M5 straps above them
# take them up through V4.
set halo $::env(PART_MACRO_HALO)
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram_256x64} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supplies $block

# CHECKPOINT
write_db $::env(PART_PLACE)/2_pdn.odb
write_def $::env(PART_PLACE)/2_pdn.def
