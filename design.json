{
  "top": "zincite_itp",
  "files": [
    "rtl/itp_pkg.sv",
    "rtl/itp_clock_gate.sv",
    "rtl/itp_sync.sv",
    "rtl/itp_reset_sync.sv",
    "rtl/itp_delay_line.sv",
    "rtl/itp_clock_mux.sv",
    "rtl/itp_clock_reset.sv",
    "rtl/itp_sram_256x64.sv",
    "rtl/itp_sram_128x64.sv",
    "rtl/itp_delta_engine.sv",
    "rtl/itp_l2_port.sv",
    "rtl/itp_mbist.sv",
    "rtl/itp_ptlb.sv",
    "rtl/itp_ptlb_fill_buffer.sv",
    "rtl/itp_ptlb_rsp_queue.sv",
    "rtl/itp_ptlb_valid_bits.sv",
    "rtl/itp_regs.sv",
    "rtl/itp_scanner.sv",
    "rtl/itp_tap.sv",
    "rtl/itp_walk_cache.sv",
    "rtl/itp_walk_cache_cam.sv",
    "rtl/itp_walker_arbiter.sv",
    "rtl/itp_walker_fsm.sv",
    "rtl/itp_walker_pool.sv",
    "rtl/itp_walker_queue.sv",
    "rtl/zincite_itp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zincite_itp_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeram7_128x64.sv",
      "tb/itp_bench_pkg.sv",
      "tb/itp_page_memory.sv",
      "tb/itp_ref_model.sv",
      "tb/itp_l2_model.sv",
      "tb/itp_itlb_scoreboard.sv",
      "tb/itp_ahb_master.sv",
      "tb/itp_tap_driver.sv",
      "tb/zincite_itp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=review",
      "+test=inval",
      "+test=scanner",
      "+test=delta",
      "+test=reset_core",
      "+test=reset_fab_tap",
      "+test=regs_mbist",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/itp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Trail: Scalable and Low-Cost Temporal TLB Prefetching via Page-Table-Embedded Deltas (slides)",
      "EveryWalk's a Hit: Making Page Walks Single-Access Cache Hits (ASPLOS 2022, summary)"
    ]
  }
}