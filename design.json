{
  "top": "tsu",
  "files": [
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sram_64x64.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_reset.sv",
    "rtl/tsu_cpl_port.sv",
    "rtl/tsu_submit.sv",
    "rtl/tsu_bank_fifo.sv",
    "rtl/tsu_bank_arbiter.sv",
    "rtl/tsu_bank_pending.sv",
    "rtl/tsu_ready_queue.sv",
    "rtl/tsu_bank.sv",
    "rtl/tsu_station.sv",
    "rtl/tsu_injector.sv",
    "rtl/tsu_sampler.sv",
    "rtl/tsu_counters.sv",
    "rtl/tsu_axi.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=mask_saturation:mask_fallback_unit",
      "+test=order +then=mask_sustained",
      "+test=targeted +then=mask_retarget:mask_retarget_skip:mask_retarget_second",
      "+test=steering +then=mask_stall",
      "+test=credits +then=mask_midwrite:mask_remask",
      "+test=core_reset +then=mask_single:mask_single_open:mask_lone_room",
      "+test=axi +then=mask_register:powerup_allowance:refill_mask_zero:mask_retarget_count",
      "+test=pending +then=mask_reset_phase",
      "+test=errors +then=untargeted_spread:steer_parked_offer",
      "+test=backpressure +then=mask_reset:reset_one_edge",
      "+test=mixed +then=mask_all:mask_lone_stall:mask_nearly_full:mask_pair_room"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.cfg",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_injections_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
