{
  "top": "riobamba_ece",
  "files": [
    "build/riobamba_ece_metal/source/rtl/ece_pkg.sv",
    "build/riobamba_ece_metal/source/rtl/clock_gate.sv",
    "build/riobamba_ece_metal/source/rtl/sync_cell.sv",
    "build/riobamba_ece_metal/source/rtl/reset_sync.sv",
    "build/riobamba_ece_metal/source/rtl/sync_fifo.sv",
    "build/riobamba_ece_metal/source/rtl/stage_ram.sv",
    "build/riobamba_ece_metal/source/rtl/acc_ram.sv",
    "build/riobamba_ece_metal/source/rtl/gf_multiplier.sv",
    "build/riobamba_ece_metal/source/rtl/host_bus_pipe.sv",
    "build/riobamba_ece_metal/source/rtl/ring_node.sv",
    "build/riobamba_ece_metal/source/rtl/config_sync.sv",
    "build/riobamba_ece_metal/source/rtl/desc_queue.sv",
    "build/riobamba_ece_metal/source/rtl/read_issuer.sv",
    "build/riobamba_ece_metal/source/rtl/stage_buffer.sv",
    "build/riobamba_ece_metal/source/rtl/aligner.sv",
    "build/riobamba_ece_metal/source/rtl/data_writer.sv",
    "build/riobamba_ece_metal/source/rtl/parity_column.sv",
    "build/riobamba_ece_metal/source/rtl/parity_drain.sv",
    "build/riobamba_ece_metal/source/rtl/retire_scoreboard.sv",
    "build/riobamba_ece_metal/source/rtl/riobamba_ece.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "riobamba_ece_tb",
    "files": [
      "build/riobamba_ece_metal/source/model/ece_model.sv",
      "build/riobamba_ece_metal/source/tb/riobamba_ece_tb.sv"
    ],
    "inc": [
      "build/riobamba_ece_metal/source"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_aligned",
      "+test=shifted",
      "+test=coarse",
      "+test=k2 +then=flagged",
      "+test=reorder",
      "+test=backpressure",
      "+test=errors +then=halt_cause",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/riobamba_ece_metal/source/model/ece_model.sv",
  "macros": [
    "fakeram_256x128",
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
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
