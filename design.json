{
  "top": "tmr_hub",
  "files": [
    "rtl/hub_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/hub_delay_line.sv",
    "rtl/hub_release_schedule.sv",
    "rtl/hub_skew_fifo.sv",
    "rtl/hub_core_group.sv",
    "rtl/hub_ingress.sv",
    "rtl/hub_vote_lane.sv",
    "rtl/hub_skid.sv",
    "rtl/hub_voter.sv",
    "rtl/hub_age_order.sv",
    "rtl/hub_tracker.sv",
    "rtl/hub_mode_ctrl.sv",
    "rtl/hub_state_order.sv",
    "rtl/hub_state_engine.sv",
    "rtl/hub_csr.sv",
    "rtl/hub_apb.sv",
    "rtl/tmr_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tmr_hub_tb",
    "files": [
      "tb/hub_tb_pkg.sv",
      "model/hub_ref_model.sv",
      "tb/hub_core_model.sv",
      "tb/hub_fault_injector.sv",
      "tb/hub_fabric_model.sv",
      "tb/hub_apb_master.sv",
      "tb/tmr_hub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small_offsets",
      "+test=faults",
      "+test=second_fault",
      "+test=resync",
      "+test=resync_snoops",
      "+test=resets",
      "+test=idle",
      "+test=wake",
      "+test=table_full",
      "+test=handover",
      "+test=resync_refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hub_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tmr_hub.common.sdc",
      "constraints/tmr_hub.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
