{
  "top": "shavano_mir",
  "files": [
    "rtl/mir_pkg.sv",
    "rtl/mir_reset_sync.sv",
    "rtl/mir_sync.sv",
    "rtl/mir_clock_gate.sv",
    "rtl/mir_sram_256x128.sv",
    "rtl/mir_sram_128x64.sv",
    "rtl/mir_sram_64x256.sv",
    "rtl/mir_sram_256x34.sv",
    "rtl/mir_crc32.sv",
    "rtl/mir_secded_encode.sv",
    "rtl/mir_secded_decode.sv",
    "rtl/mir_capture.sv",
    "rtl/mir_sender.sv",
    "rtl/mir_receiver.sv",
    "rtl/mir_mirror.sv",
    "rtl/mir_walker.sv",
    "rtl/mir_filter.sv",
    "rtl/mir_regs_core.sv",
    "rtl/mir_regs_ring.sv",
    "rtl/mir_regs.sv",
    "rtl/shavano_mir.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    }
  ],
  "bench": {
    "top": "tb_shavano_mir",
    "files": [
      "model/ref/mir_ref_pkg.sv",
      "tb/tb_pkg.sv",
      "model/ref/mir_ref.sv",
      "tb/tb_peer.sv",
      "tb/tb_queue_manager.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_shavano_mir.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=link_errors+link_collide+peer_range+range_drain+range_order",
      "+test=core_reset+confirm_reset",
      "+test=ring+regs_collide",
      "+test=retrain+epoch+epoch_wrap",
      "+test=failover+failover_collide+failover_edges+drain_retires",
      "+test=failover_restart+retire_windows+replay_end_skid",
      "+test=contention+filter_collide+retire_races+remove_pending+relocation_move+relocation_stale",
      "+test=fill+secded+churn",
      "+test=inject_rearm",
      "+test=reset_edge+reset_access",
      "+test=directed+owner_field+owner_edge+owner_after_end+owner_refail+revision"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/mir_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shavano_mir_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_delta_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
