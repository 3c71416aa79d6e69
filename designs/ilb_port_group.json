{
  "top": "ilb_port_group",
  "files": [
    "rtl/ilb_clock_gate.v",
    "rtl/ilb_sram_128x64.v",
    "rtl/ilb_sram_64x64.v",
    "rtl/ilb_crc32.v",
    "rtl/ilb_lane_lookup.v",
    "rtl/ilb_lane_buffer.v",
    "rtl/ilb_lane.v",
    "rtl/ilb_tick.v",
    "rtl/ilb_bist.v",
    "rtl/ilb_counter64.v",
    "rtl/ilb_group_regs.v",
    "rtl/ilb_port_group.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ilb_tb",
    "files": [
      "rtl/ilb_sync.v",
      "rtl/ilb_selector.v",
      "rtl/ilb_scheduler_count.v",
      "rtl/ilb_scheduler_pick.v",
      "rtl/ilb_scheduler_queue.v",
      "rtl/ilb_scheduler.v",
      "rtl/ilb_gather_half.v",
      "rtl/ilb_gather.v",
      "rtl/ilb_reset.v",
      "rtl/ilb_cfg_port.v",
      "rtl/ilb_regs.v",
      "rtl/ilb_lockup.v",
      "rtl/ilb_cluster.v",
      "tb/ilb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=full_load +seed=1",
      "+test=latency +seed=2",
      "+test=occupancy +seed=3",
      "+test=partial_idle +seed=4",
      "+test=pipe_stall +seed=5",
      "+test=same_set +seed=6",
      "+test=aging +seed=7",
      "+test=registers +seed=8",
      "+test=bist +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_cfg +seed=11",
      "+test=reset_both +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilb_port_group.cfg.tcl",
    "sdc": [
      "constraints/ilb_port_group.func.sdc",
      "constraints/ilb_port_group.shift.sdc"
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
