{
  "top": "tkl_tile",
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
    "rtl/tkl_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "tkl_tile_tb",
    "files": [
      "tb/tkl_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tile_workload",
      "+test=tile_occupancy",
      "+test=tile_idle",
      "+test=tile_fit",
      "+test=tile_edges_north",
      "+test=tile_edges_south",
      "+test=tile_range",
      "+test=tile_settings",
      "+test=tile_flags",
      "+test=tile_back_to_back",
      "+test=tile_reset",
      "+test=tile_reset +scan_mode=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tkl_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tkl_tile/config.mk",
    "sdc": [
      "flow/sdc/tkl_tile.func.sdc"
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
