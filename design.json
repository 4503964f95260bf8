{
  "top": "riobamba_ece",
  "files": [
    "rtl/ece_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_fifo.sv",
    "rtl/stage_ram.sv",
    "rtl/acc_ram.sv",
    "rtl/gf_multiplier.sv",
    "rtl/host_bus_pipe.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/desc_queue.sv",
    "rtl/read_issuer.sv",
    "rtl/stage_buffer.sv",
    "rtl/aligner.sv",
    "rtl/data_writer.sv",
    "rtl/parity_column.sv",
    "rtl/parity_drain.sv",
    "rtl/retire_scoreboard.sv",
    "rtl/riobamba_ece.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "riobamba_ece_tb",
    "files": ["model/ece_model.sv", "tb/riobamba_ece_tb.sv"],
    "inc": ["."],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_aligned",
      "+test=shifted",
      "+test=coarse",
      "+test=k2",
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
  "model": "model/ece_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
