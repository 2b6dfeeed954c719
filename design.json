{
  "top": "dcn_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/tile_weight_store.v",
    "rtl/tile_framing.v",
    "rtl/tile_expansion.v",
    "rtl/tile_mac_array.v",
    "rtl/tile_accumulator.v",
    "rtl/tile_result_queue.v",
    "rtl/mac_tile.v",
    "rtl/engine_queue.v",
    "rtl/engine_port_register.v",
    "rtl/engine_clocking.v",
    "rtl/engine_registers.v",
    "rtl/engine_control.v",
    "rtl/engine_coefficient.v",
    "rtl/engine_builder.v",
    "rtl/engine_spine.v",
    "rtl/engine_weight_loader.v",
    "rtl/engine_collector_chain.v",
    "rtl/engine_psum_output.v",
    "rtl/engine_hold.v",
    "rtl/dcn_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcn_engine_tb",
    "files": [
      "tb/dcn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=follower",
      "+test=stalls +seed=3",
      "+test=channels +seed=5",
      "+test=short_batches +seed=7",
      "+test=resets +seed=11",
      "+test=registers +seed=13",
      "+test=weight_banks +seed=17",
      "+test=follower_reset +seed=19",
      "+test=register_reset_apply +seed=23",
      "+test=row_reset +seed=29"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcn.py",
  "macros": [
    "mac_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcn_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel_tap",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}