{
  "top": "irc_tile",
  "files": [
    "rtl/common/irc_config_pkg.sv",
    "rtl/common/irc_clock_gate.sv",
    "rtl/common/irc_reset_synchronizer.sv",
    "rtl/common/irc_synchronizer.sv",
    "rtl/tile/irc_tile.sv",
    "rtl/tile/irc_tile_bank_port.sv",
    "rtl/tile/irc_tile_chain.sv",
    "rtl/tile/irc_tile_engine.sv",
    "rtl/tile/irc_tile_fifo.sv",
    "rtl/tile/irc_tile_gated_array.sv",
    "rtl/tile/irc_tile_mac_cell.sv",
    "rtl/tile/irc_tile_multiplier.sv",
    "rtl/tile/irc_tile_post_lane.sv",
    "rtl/tile/irc_tile_rsqrt.sv"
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
    "sync": true
  },
  "bench": {
    "top": "irc_bench",
    "files": [
      "rtl/common/irc_config_pkg.sv",
      "rtl/common/irc_clock_gate.sv",
      "rtl/common/irc_reset_synchronizer.sv",
      "rtl/common/irc_synchronizer.sv",
      "rtl/top/irc_bank.sv",
      "rtl/top/irc_channel_buffer.sv",
      "rtl/top/irc_channel_feeder.sv",
      "rtl/top/irc_feed_repeater.sv",
      "rtl/top/irc_group_sequencer.sv",
      "rtl/top/irc_pivot_register.sv",
      "rtl/top/irc_register_file.sv",
      "rtl/top/irc_register_port.sv",
      "rtl/top/irc_residual_feeder.sv",
      "rtl/top/irc_top.sv",
      "rtl/top/irc_weight_output.sv",
      "tb/irc_bench_pkg.sv",
      "tb/irc_bench.sv",
      "tb/irc_bench_clocks.sv",
      "tb/irc_bench_port_monitor.sv",
      "tb/irc_bench_register_master.sv",
      "tb/irc_bench_scoreboard.sv",
      "tb/irc_bench_stream_driver.sv",
      "tb/irc_bench_weight_sink.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=inflight",
      "+test=edges",
      "+test=muted",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs",
      "+test=workload",
      "+test=stall",
      "+test=gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/irc_tile/config.mk",
    "sdc": [
      "constraints/irc_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
