{
  "top": "ttd_partition",
  "files": [
    "rtl/ttd_clock_gate.sv",
    "rtl/ttd_sram_128x64.sv",
    "rtl/ttd_sram_256x64.sv",
    "rtl/ttd_cal_store.sv",
    "rtl/ttd_code_store.sv",
    "rtl/ttd_element_issue.sv",
    "rtl/ttd_delay_unit.sv",
    "rtl/ttd_subband_ring.sv",
    "rtl/ttd_lane.sv",
    "rtl/ttd_readout.sv",
    "rtl/ttd_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833334,
      "target_ns": 0.833334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "palila_ttd_tb",
    "files": [
      "rtl/ttd_beam_table.sv",
      "rtl/ttd_subband_table.sv",
      "rtl/ttd_command_decoder.sv",
      "rtl/ttd_sequencer.sv",
      "rtl/ttd_strobe_unit.sv",
      "rtl/ttd_spine_station.sv",
      "rtl/ttd_return_station.sv",
      "rtl/palila_ttd.sv",
      "tb/palila_ttd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1 +lanes=6",
      "+test=dr1 +seed=2 +lanes=6",
      "+test=dr2 +seed=3 +lanes=6",
      "+test=dr3 +seed=4 +lanes=6",
      "+test=dr4 +seed=5 +lanes=6",
      "+test=dr5 +seed=6 +lanes=6",
      "+test=reset +seed=7 +lanes=6 +verilator+rand+reset+2",
      "+test=reset +seed=11 +lanes=6 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset +seed=139 +lanes=6 +verilator+rand+reset+2 +verilator+seed+139",
      "+test=errors +seed=8 +lanes=6",
      "+test=strobe +seed=9 +lanes=6",
      "+test=backpressure +seed=10 +lanes=6"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "model/palila_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/partition.mk",
    "sdc": [
      "constraints/ttd_partition_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
