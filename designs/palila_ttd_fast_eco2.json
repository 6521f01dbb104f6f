{
  "top": "palila_ttd",
  "files": [
    "build/palila_ttd_fast_eco2/src/rtl/ttd_clock_gate.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_sram_128x64.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_sram_256x64.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_cal_store.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_code_store.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_element_issue.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_delay_unit.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_subband_ring.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_lane.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_readout.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_partition.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_beam_table.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_subband_table.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_command_decoder.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_sequencer.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_strobe_unit.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_spine_station.sv",
    "build/palila_ttd_fast_eco2/src/rtl/ttd_return_station.sv",
    "build/palila_ttd_fast_eco2/src/rtl/palila_ttd.sv"
  ],
  "inc": [],
  "defines": [
    "TTD_FAST"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714286,
      "target_ns": 0.714286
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
      "build/palila_ttd_fast_eco2/src/tb/palila_ttd_tb.sv"
    ],
    "inc": [],
    "defines": [
      "TTD_FAST"
    ],
    "plusargs": [
      "+test=workload +seed=1 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=dr1 +seed=2 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=dr2 +seed=3 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=dr3 +seed=4 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=dr4 +seed=5 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=dr5 +seed=6 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=reset +seed=7 +lanes=6 +verilator+rand+reset+2 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=reset +seed=11 +lanes=6 +verilator+rand+reset+2 +verilator+seed+11 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=reset +seed=236 +lanes=6 +verilator+rand+reset+2 +verilator+seed+236 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=errors +seed=8 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=strobe +seed=9 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases",
      "+test=backpressure +seed=10 +lanes=6 +cases=build/palila_ttd_fast_eco2/src/tests/cases"
    ],
    "data": [
      "build/palila_ttd_fast_eco2/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10
  },
  "spec": "doc/plan.rst",
  "model": "build/palila_ttd_fast_eco2/src/model/palila_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "ttd_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fast/fast.mk",
    "sdc": [
      "constraints/palila_ttd_fast_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
