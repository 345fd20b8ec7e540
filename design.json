{
  "top": "vsc_top",
  "files": [
    "rtl/vsc_pkg.sv",
    "rtl/vsc_test_pkg.sv",
    "rtl/vsc_arbiter.sv",
    "rtl/vsc_axi_buffer.sv",
    "rtl/vsc_bank.sv",
    "rtl/vsc_ckpt.sv",
    "rtl/vsc_clock_gate.sv",
    "rtl/vsc_encoder.sv",
    "rtl/vsc_expand.sv",
    "rtl/vsc_group.sv",
    "rtl/vsc_handshake_reset.sv",
    "rtl/vsc_input.sv",
    "rtl/vsc_mbist.sv",
    "rtl/vsc_packer.sv",
    "rtl/vsc_reader.sv",
    "rtl/vsc_reset_sync.sv",
    "rtl/vsc_ring.sv",
    "rtl/vsc_scan_codec.sv",
    "rtl/vsc_sram_1p.sv",
    "rtl/vsc_sram_2p.sv",
    "rtl/vsc_sync.sv",
    "rtl/vsc_tap.sv",
    "rtl/vsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsc_tb",
    "files": [
      "tb/models/vsc_sram_fault_pkg.sv",
      "tb/vsc_tb_pkg.sv",
      "tb/vsc_case_pkg.sv",
      "tb/vsc_axi_checker.sv",
      "tb/vsc_axi_memory.sv",
      "tb/vsc_response_checker.sv",
      "tb/vsc_preempt_checker.sv",
      "tb/vsc_prim_driver.sv",
      "tb/vsc_ring_driver.sv",
      "tb/vsc_tap_driver.sv",
      "tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alternating,w_occupancy",
      "+test=sync_burst,sync_spacing",
      "+test=checkpoint,late_transfer",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=axi,outstanding",
      "+test=ring_tap",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=mbist_command_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/vsc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_ppc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
