{
  "top": "flamenco_fm",
  "files": [
    "models/fakeram_256x128.v",
    "models/fakeram7_64x256.v",
    "models/fakeram_256x64.v",
    "models/fakeram7_128x64.v",
    "rtl/fm_clock_gate.sv",
    "rtl/fm_fifo.sv",
    "rtl/fm_fp16_cmp.sv",
    "rtl/fm_key_path.sv",
    "rtl/fm_pqueue.sv",
    "rtl/fm_sram_128x64.sv",
    "rtl/fm_sram_256x64.sv",
    "rtl/fm_engine.sv",
    "rtl/fm_load.sv",
    "rtl/fm_ratio.sv",
    "rtl/fm_merge.sv",
    "rtl/fm_sync.sv",
    "rtl/fm_regs.sv",
    "rtl/fm_reset_sync.sv",
    "rtl/fm_ring.sv",
    "rtl/fm_sram_256x128.sv",
    "rtl/fm_sram_64x256.sv",
    "rtl/fm_bank_read.sv",
    "rtl/fm_dist_add.sv",
    "rtl/fm_dist_acc.sv",
    "rtl/fm_dist_exp.sv",
    "rtl/fm_dist_round.sv",
    "rtl/fm_dist_csa.sv",
    "rtl/fm_dist_tree.sv",
    "rtl/fm_dist_square.sv",
    "rtl/fm_dist_mult.sv",
    "rtl/fm_lane.sv",
    "rtl/fm_slice_seq.sv",
    "rtl/fm_slice.sv",
    "rtl/fm_xbar.sv",
    "rtl/flamenco_fm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flamenco_fm_tb",
    "files": [
      "tb/flamenco_fm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=full",
      "+test=workload",
      "+test=partial",
      "+test=qload",
      "+test=contention",
      "+test=queue4",
      "+test=config",
      "+test=ringrst",
      "+test=resets",
      "+test=shallow",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fmmodel/__init__.py",
  "macros": [
    "fm_slice",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flamenco_fm/settings.tcl",
    "sdc": ["flow/flamenco_fm/func.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
