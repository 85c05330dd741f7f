{
  "top": "fre_tile",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_lane_aligner.sv",
    "rtl/fre_lane_accumulator.sv",
    "rtl/fre_lane.sv",
    "rtl/fre_tile_drain.sv",
    "rtl/fre_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fre_tb",
    "files": [
      "rtl/fre_sync.sv",
      "rtl/fre_sram.sv",
      "rtl/fre_seed_align.sv",
      "rtl/fre_merge.sv",
      "rtl/fre_round.sv",
      "rtl/fre_feeder.sv",
      "rtl/fre_control.sv",
      "rtl/fre_result_queue.sv",
      "rtl/fre_status.sv",
      "rtl/fre_apb_regs.sv",
      "rtl/fre_top.sv",
      "tb/fre_tb_pkg.sv",
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=special",
      "+test=carry",
      "+test=random +seed=1",
      "+test=errors +seed=2",
      "+test=stress +seed=3",
      "+test=backtoback",
      "+test=workload",
      "+test=hold",
      "+test=rules",
      "+test=apb",
      "+test=handshake",
      "+test=reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fre_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fre_tile/config.mk",
    "sdc": [
      "constraints/fre_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
