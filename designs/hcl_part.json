{
  "top": "hcl_part",
  "files": [
    "rtl/hcl_pkg.sv",
    "rtl/hcl_region_pkg.sv",
    "rtl/hcl_sync.sv",
    "rtl/hcl_reset_sync.sv",
    "rtl/hcl_clock_gate.sv",
    "rtl/hcl_sram_2p.sv",
    "rtl/hcl_decode.sv",
    "rtl/hcl_window.sv",
    "rtl/hcl_neighbor_match.sv",
    "rtl/hcl_merge_queue.sv",
    "rtl/hcl_ring.sv",
    "rtl/hcl_region.sv",
    "rtl/hcl_ring_station.sv",
    "rtl/hcl_tmr_register.sv",
    "rtl/hcl_apply_ring.sv",
    "rtl/hcl_apply_core.sv",
    "rtl/hcl_snapshot_ring.sv",
    "rtl/hcl_snapshot_core.sv",
    "rtl/hcl_part_registers.sv",
    "rtl/hcl_part_output.sv",
    "rtl/hcl_bist_compare.sv",
    "rtl/hcl_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "hcl_tb",
    "files": [
      "rtl/hcl_edge_copy.sv",
      "rtl/hcl_border_compare.sv",
      "rtl/hcl_border_queue.sv",
      "rtl/hcl_event_builder.sv",
      "rtl/hcl_output_fifo.sv",
      "rtl/hcl_bist_controller.sv",
      "rtl/hcl_bist_stage.sv",
      "rtl/hcl_fifo_bist_stage.sv",
      "rtl/hcl_west_registers.sv",
      "rtl/hcl_east_registers.sv",
      "rtl/hcl_top.sv",
      "tb/hcl_model_pkg.sv",
      "tb/hcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=clustered +seed=1",
      "+test=backpressure,packing +seed=2",
      "+test=resets +seed=3",
      "+test=config +seed=4",
      "+test=bist +seed=5",
      "+test=directed",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13",
      "+test=random +seed=14",
      "+test=random +seed=15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hcl_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_hcl_part.tcl",
    "sdc": [
      "constraints/hcl_part.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
