{
  "top": "wacke_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_adder_tree.sv",
    "rtl/dpd_array.sv",
    "rtl/dpd_async_fifo.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_divider.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_link.sv",
    "rtl/dpd_multiplier.sv",
    "rtl/dpd_packet.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_scalar.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_sram.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_vector.sv",
    "rtl/wacke_dpd.sv"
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
      "tb/wacke_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/wacke_dpd.sdc"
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
