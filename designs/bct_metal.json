{
  "top": "bct",
  "files": [
    "build/metal/rtl/bct_pkg.sv",
    "build/metal/rtl/bct_clock_gate.sv",
    "build/metal/rtl/bct_sram.sv",
    "build/metal/rtl/bct_tile_beat_fifo.sv",
    "build/metal/rtl/bct_tile_split.sv",
    "build/metal/rtl/bct_bank_queue.sv",
    "build/metal/rtl/bct_accumulate.sv",
    "build/metal/rtl/bct_stream.sv",
    "build/metal/rtl/bct_lane.sv",
    "build/metal/rtl/bct_zone_shadow.sv",
    "build/metal/rtl/bct_tile.sv",
    "build/metal/rtl/bct_fit_fifo.sv",
    "build/metal/rtl/bct_fit_score.sv",
    "build/metal/rtl/bct_fit_peak.sv",
    "build/metal/rtl/bct_fit_center.sv",
    "build/metal/rtl/bct_fit.sv",
    "build/metal/rtl/bct_sync.sv",
    "build/metal/rtl/bct_reset_sync.sv",
    "build/metal/rtl/bct_pipe.sv",
    "build/metal/rtl/bct_pipe_flag.sv",
    "build/metal/rtl/bct_ingress.sv",
    "build/metal/rtl/bct_sequencer.sv",
    "build/metal/rtl/bct_result.sv",
    "build/metal/rtl/bct_shift.sv",
    "build/metal/rtl/bct_reg_block.sv",
    "build/metal/rtl/bct_reg_port.sv",
    "build/metal/rtl/bct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bct_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/bct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+revision=metal +test=workload",
      "+revision=metal +test=clamp_status",
      "+revision=metal +test=frames",
      "+revision=metal +test=config",
      "+revision=metal +test=loop",
      "+revision=metal +test=stress",
      "+revision=metal +test=extremes",
      "+revision=metal +test=reset_core",
      "+revision=metal +test=reset_reg",
      "+revision=metal +test=capture",
      "+revision=metal +test=reset_pass"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bct_model.py",
  "macros": [
    "fakeregfile_128x64",
    "bct_tile",
    "bct_fit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bct_func.sdc"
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
