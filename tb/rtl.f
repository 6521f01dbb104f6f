macros/fakeram7_128x64.sv
macros/fakeram_256x64.sv
macros/ICGx1_ASAP7_75t_R.sv
rtl/ttd_sram_128x64.sv
rtl/ttd_sram_256x64.sv
rtl/ttd_clock_gate.sv
rtl/ttd_spine_station.sv
rtl/ttd_return_station.sv
rtl/ttd_cal_store.sv
rtl/ttd_code_store.sv
rtl/ttd_element_issue.sv
rtl/ttd_delay_unit.sv
rtl/ttd_subband_ring.sv
rtl/ttd_lane.sv
rtl/ttd_readout.sv
rtl/ttd_partition.sv
rtl/ttd_beam_table.sv
rtl/ttd_subband_table.sv
rtl/ttd_command_decoder.sv
rtl/ttd_sequencer.sv
rtl/ttd_strobe_unit.sv
rtl/palila_ttd.sv
