{
  "top": "cluster",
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
    "rtl/engine/engine.sv",
    "rtl/cluster/fp_lane.sv",
    "rtl/cluster/fp_converter.sv",
    "rtl/cluster/input_port.sv",
    "rtl/cluster/dealer.sv",
    "rtl/cluster/reciprocal_divider.sv",
    "rtl/cluster/bound_setup.sv",
    "rtl/cluster/bound_crossing.sv",
    "rtl/cluster/event_crossing.sv",
    "rtl/cluster/csr_port.sv",
    "rtl/cluster/column_station.sv",
    "rtl/cluster/merger.sv",
    "rtl/cluster/cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "csr_clk",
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
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/cluster_tb.sv"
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
      "+test=lowratio",
      "+test=csr",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=bound_ack",
      "+test=both_resets",
      "+test=framing",
      "+test=backpressure",
      "+test=nofree",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dice_model.py",
  "macros": [
    "engine",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "flow/cluster/cluster_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
