{
  "top": "tkl_top",
  "files": [
    "rtl/tkl_clock_gate.sv",
    "rtl/tkl_tile_ctrl.sv",
    "rtl/tkl_tile_config.sv",
    "rtl/tkl_lane.sv",
    "rtl/tkl_neighbor_lane.sv",
    "rtl/tkl_position_divider.sv",
    "rtl/tkl_position.sv",
    "rtl/tkl_fit_assign.sv",
    "rtl/tkl_fit_unit.sv",
    "rtl/tkl_multiplier.sv",
    "rtl/tkl_divider.sv",
    "rtl/tkl_result.sv",
    "rtl/tkl_tracklet_out.sv",
    "rtl/tkl_fit_block.sv",
    "rtl/tkl_tile.sv",
    "rtl/tkl_apb_slave.sv",
    "rtl/tkl_bridge_core.sv",
    "rtl/tkl_cfg_link.sv",
    "rtl/tkl_desc_queue.sv",
    "rtl/tkl_feeder.sv",
    "rtl/tkl_l1a.sv",
    "rtl/tkl_merge_final.sv",
    "rtl/tkl_raw_slots.sv",
    "rtl/tkl_raw_writer.sv",
    "rtl/tkl_readout.sv",
    "rtl/tkl_regs.sv",
    "rtl/tkl_reset.sv",
    "rtl/tkl_slice.sv",
    "rtl/tkl_sort4.sv",
    "rtl/tkl_sram_256x32.sv",
    "rtl/tkl_sram_256x64.sv",
    "rtl/tkl_sync.sv",
    "rtl/tkl_trk_queue.sv",
    "rtl/tkl_west.sv",
    "rtl/tkl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tkl_tb",
    "files": [
      "tb/tkl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=occupancy",
      "+test=stall",
      "+test=l1a",
      "+test=west",
      "+test=fit",
      "+test=edges",
      "+test=range",
      "+test=apb +scan_mode=1",
      "+test=reset +seed=1",
      "+test=raw_stall",
      "+test=reset_start +seed=6 +core_reset_ns=120 +apb_reset_ns=160"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tkl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "tkl_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tkl_top/config.mk",
    "sdc": [
      "flow/sdc/tkl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
