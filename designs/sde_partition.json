{
  "top": "sde_partition",
  "files": [
    "rtl/sde_sync.sv",
    "rtl/sde_reset_sync.sv",
    "rtl/sde_clock_gate.sv",
    "rtl/sde_sram_64x256.sv",
    "rtl/sde_regfile_32x46.sv",
    "rtl/sde_event_fifo.sv",
    "rtl/sde_event_arbiter.sv",
    "rtl/sde_row_store.sv",
    "rtl/sde_candidate_array.sv",
    "rtl/sde_disparity_accumulator.sv",
    "rtl/sde_winner.sv",
    "rtl/sde_match_output.sv",
    "rtl/sde_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6944,
      "target_ns": 0.6944
    },
    {
      "port": "clk_evl",
      "period_ns": 2.7778,
      "target_ns": 2.7778
    },
    {
      "port": "clk_evr",
      "period_ns": 2.7778,
      "target_ns": 2.7778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_evl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_evr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sde_tb",
    "instance": "dut.u_partition_0",
    "files": [
      "rtl/sde_clock_mux.sv",
      "rtl/sde_sram_256x256.sv",
      "rtl/sde_link_decoder.sv",
      "rtl/sde_event_steer.sv",
      "rtl/sde_map_bank.sv",
      "rtl/sde_map_update.sv",
      "rtl/sde_map_stream.sv",
      "rtl/sde_config_sync.sv",
      "rtl/sde_ahb_regs.sv",
      "rtl/sde_accept_grant.sv",
      "rtl/sde_counter_snapshot.sv",
      "rtl/sde_top.sv",
      "model/sde_model_pkg.sv",
      "tb/sde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload+shared_four+shared_two+shared_bank",
      "+test=border",
      "+test=pairs",
      "+test=config",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_link",
      "+test=reset_all",
      "+test=collide",
      "+test=overflow",
      "+test=map_rule",
      "+test=ahb+test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sde_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sde_partition/config.mk",
    "sdc": [
      "constraints/sde_partition_func.sdc"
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
