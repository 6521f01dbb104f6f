# Netlist and estimated parasitics of one level from its placed DEF, so that
# flat timing can run before the levels are routed. The wires are estimated
# from placement with the platform's layer values, which are the same at
# every corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHK_DESIGN)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(CHK_BLOCK_LEFS) {
    read_lef $lef
}

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib $::env(CHK_BLOCK_LIBS) {
    read_liberty $lib
}

# DESIGN
read_def $::env(CHK_DEF)
if {[[ord::get_db_block] getName] ne $design} {
    error "[file tail $::env(CHK_DEF)] holds [[ord::get_db_block] getName], not $design"
}
write_verilog $::env(CHK_NETLIST)

# WIRES
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHK_SPEF)
puts "estimated parasitics of $design in $::env(CHK_SPEF)"
