set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_PART_LEF)
read_def $::env(ECO1_FINAL_DIR)/palila_ttd.def

# WEST END
# The west region and the south spine's first stretch, with the ECO's new
# cells and registers highlighted over the locked cells of release 1.0.
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_strobe.pending_entry* -highlight 1
select -type Inst -name u_strobe.active_entry* -highlight 1
select -type Inst -name u_strobe.active_valid* -highlight 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 60 [ord::dbu_to_microns [$die yMax]]] -resolution 0.15 {*}$hidden \
  $::env(ECO1_FINAL_DIR)/eco1_west.png
exit
