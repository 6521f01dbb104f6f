# SPARE POWER
# Leakage and clock power of a level's spare cells at TT, from its routed DEF
# and extracted wires, with the activity that the clock's definition gives.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SPARE_POWER_LEFS) {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]] 0]
  }
}
foreach lib $::env(SPARE_POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(SPARE_POWER_DEF)
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc $::env(SPARE_POWER_SDC)
read_spef $::env(SPARE_POWER_SPEF)

set spares [get_cells spare_*]
set flops [get_cells spare_*_flop]
puts "spare cells: [llength $spares], flops: [llength $flops]"
report_power -instances $spares -digits 6 > $::env(SPARE_POWER_REPORT).cells
