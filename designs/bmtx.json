{
 "top": "bmtx",
 "files": [
  "rtl/port/bmtx_port_pkg.sv",
  "rtl/port/bmtx_port_rdctl.sv",
  "rtl/port/bmtx_port_sched.sv",
  "rtl/port/bmtx_port_parse.sv",
  "rtl/port/bmtx_port_rotate.sv",
  "rtl/port/bmtx_port_crc.sv",
  "rtl/port/bmtx_port_encode.sv",
  "rtl/port/bmtx_port_stats.sv",
  "rtl/port/bmtx_port_regs.sv",
  "rtl/port/bmtx_port.sv",
  "rtl/top/bmtx_icg.sv",
  "rtl/top/bmtx_sync.sv",
  "rtl/top/bmtx_clk_tmux.sv",
  "rtl/top/bmtx_ram64x64.sv",
  "rtl/top/bmtx_fab_in.sv",
  "rtl/top/bmtx_fifo.sv",
  "rtl/top/bmtx_clkmux.sv",
  "rtl/top/bmtx_ring_cross.sv",
  "rtl/top/bmtx_ring.sv",
  "rtl/top/bmtx_rst.sv",
  "rtl/top/bmtx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "lineA_clk_0",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_0",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_1",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_1",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_2",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_2",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_3",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_3",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_4",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_4",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_5",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_5",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_6",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_6",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "lineA_clk_7",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "lineB_clk_7",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "port_rst_n_7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bmtx_tb",
  "files": [
   "tb/bmtx_tb_pkg.sv",
   "tb/bmtx_tb_fabric.sv",
   "tb/bmtx_tb_pcs.sv",
   "tb/bmtx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=rate200 +seed=2",
   "+test=rateswitch +seed=3",
   "+test=cases +then=end_beat:1,end_beat200:2",
   "+test=short +seed=5",
   "+test=underrun +seed=6 +then=burst:6",
   "+test=resets +seed=7",
   "+test=minreset +seed=8",
   "+test=ring +seed=9 +then=reset_read:9",
   "+test=workload +seed=11 +then=workload:12,workload:19,workload:21",
   "+test=restart +seed=12",
   "+test=boundary +seed=13 +then=boundary_mixed:22,boundary_mixed:25,boundary_mixed:13,boundary_mixed:1,boundary_mixed:12,boundary_mixed:33,boundary_mixed:36,boundary_mixed:37"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/bmtx_model.py",
 "macros": [
  "fakeregfile_64x64",
  "bmtx_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/top.mk",
  "sdc": [
   "constraints/bmtx.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
