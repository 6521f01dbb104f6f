set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_PART_LEF)
read_def $::env(ECO2_FINAL_DIR)/palila_ttd.def

# WEST END
# The west region with the spares that ECO 2 uses and the dropped count's
# flops highlighted over the fixed cells of release 2.1.
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
set stream [open $::env(ECO2_LAYOUT_DIR)/spares.rpt]
gets $stream
while {[gets $stream line] >= 0} {
  select -type Inst -name [lindex $line 1] -highlight 0
}
close $stream
select -type Inst -name {u_strobe.dropped_strobes*} -highlight 1
foreach net [[ord::get_db_block] getNets] {
  if {[string match eco2_* [$net getName]]} {
    select -type Net -name [$net getName] -highlight 2
  }
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 30 [ord::dbu_to_microns [$die yMax]]] -resolution 0.2 {*}$hidden \
  $::env(ECO2_FINAL_DIR)/eco2_west.png
exit
