{
  "top": "engine",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/engine/engine_pkg.sv",
    "rtl/engine/bank_map.sv",
    "rtl/engine/fill_writer.sv",
    "rtl/engine/pass_sequencer.sv",
    "rtl/engine/read_issue.sv",
    "rtl/engine/read_crossbar.sv",
    "rtl/engine/predictor.sv",
    "rtl/engine/quantizer.sv",
    "rtl/engine/write_queue.sv",
    "rtl/engine/tile_bank.sv",
    "rtl/engine/tile_buffer.sv",
    "rtl/engine/rice_coder.sv",
    "rtl/engine/bit_packer.sv",
    "rtl/engine/record_buffer.sv",
    "rtl/engine/result_port.sv",
    "rtl/engine/engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "tb/engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=pause",
      "+test=framing",
      "+test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dice_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
