{
  "top": "wacke_dpd",
  "files": [
    "build/eco/src/rtl/dpd_pkg.sv",
    "build/eco/src/rtl/dpd_adder_tree.sv",
    "build/eco/src/rtl/dpd_array.sv",
    "build/eco/src/rtl/dpd_async_fifo.sv",
    "build/eco/src/rtl/dpd_basis.sv",
    "build/eco/src/rtl/dpd_capture.sv",
    "build/eco/src/rtl/dpd_clock_gate.sv",
    "build/eco/src/rtl/dpd_divider.sv",
    "build/eco/src/rtl/dpd_lane.sv",
    "build/eco/src/rtl/dpd_link.sv",
    "build/eco/src/rtl/dpd_multiplier.sv",
    "build/eco/src/rtl/dpd_packet.sv",
    "build/eco/src/rtl/dpd_reset_sync.sv",
    "build/eco/src/rtl/dpd_round_select.sv",
    "build/eco/src/rtl/dpd_scalar.sv",
    "build/eco/src/rtl/dpd_sequencer.sv",
    "build/eco/src/rtl/dpd_sram.sv",
    "build/eco/src/rtl/dpd_sync.sv",
    "build/eco/src/rtl/dpd_vector.sv",
    "build/eco/src/rtl/wacke_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mgmt_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wacke_dpd_tb",
    "files": [
      "build/eco/src/tb/wacke_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rotation",
      "+test=single_step",
      "+test=packets",
      "+test=resets",
      "+test=cases",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+2",
      "+test=packets +verilator+seed+3",
      "+test=rotation +verilator+seed+4",
      "+test=workload +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/dpd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/src/flow/config.mk",
    "sdc": [
      "build/eco/src/flow/wacke_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
