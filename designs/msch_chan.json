{
  "top": "msch_chan",
  "files": [
    "rtl/msch_pkg.sv",
    "rtl/msch_bank_q.sv",
    "rtl/msch_chan.sv",
    "rtl/msch_chan_in.sv",
    "rtl/msch_chan_out.sv",
    "rtl/msch_clk_gate.sv",
    "rtl/msch_clk_mux.sv",
    "rtl/msch_clkdiv.sv",
    "rtl/msch_phy_cmd.sv",
    "rtl/msch_phy_rd.sv",
    "rtl/msch_phy_wr.sv",
    "rtl/msch_prog.sv",
    "rtl/msch_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "yuma_msch_tb",
    "files": [
      "rtl/msch_addr_map.sv",
      "rtl/msch_ckpt.sv",
      "rtl/msch_clk_top.sv",
      "rtl/msch_host_in.sv",
      "rtl/msch_host_out.sv",
      "rtl/msch_pass.sv",
      "rtl/msch_reg_clkdiv.sv",
      "rtl/msch_regs.sv",
      "rtl/msch_reset_sync.sv",
      "rtl/msch_slot_list.sv",
      "rtl/msch_spine_dn.sv",
      "rtl/msch_spine_up.sv",
      "rtl/msch_sram_64x256.sv",
      "rtl/msch_wbuf.sv",
      "rtl/yuma_msch.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/msch_tb_pkg.sv",
      "tb/msch_tb_host.sv",
      "tb/msch_tb_die.sv",
      "tb/msch_tb_reg.sv",
      "tb/msch_tb_pass.sv",
      "tb/msch_tb_scoreboard.sv",
      "tb/yuma_msch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=latency+regs",
      "+test=writes",
      "+test=sameline",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_reg+reset_pass",
      "+test=reset_all +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=read_halves",
      "+test=write_under_reads"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/msch_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/msch_chan/config.mk",
    "sdc": [
      "constraints/msch_chan_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
