{
  "top": "aare_amsdu",
  "files": [
    "rtl/aare_reset_sync.sv",
    "rtl/aare_clock_gate.sv",
    "rtl/aare_sram_256x128.sv",
    "rtl/aare_sram_256x64.sv",
    "rtl/aare_sram_256x32.sv",
    "rtl/aare_bank_arbiter.sv",
    "rtl/aare_bank_slice.sv",
    "rtl/aare_read_tree.sv",
    "rtl/aare_buffer.sv",
    "rtl/aare_buffer_manager.sv",
    "rtl/aare_cell_writer.sv",
    "rtl/aare_rx_check.sv",
    "rtl/aare_rx_split.sv",
    "rtl/aare_tx_scheduler.sv",
    "rtl/aare_agg_walker.sv",
    "rtl/aare_agg_packer.sv",
    "rtl/aare_aggregator.sv",
    "rtl/aare_regs.sv",
    "rtl/aare_amsdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aare_amsdu_tb",
    "files": [
      "tb/aare_amsdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alone",
      "+test=deep_queue",
      "+test=queue_race",
      "+test=firmware",
      "+test=quota",
      "+test=stress",
      "+test=rx_rules",
      "+test=reset",
      "+test=registers",
      "+test=cases",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aare_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/aare_amsdu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_all_min_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
