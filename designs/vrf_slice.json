{
  "top": "vrf_slice",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_ram_128x64.sv",
    "rtl/vrf_bank.sv",
    "rtl/vrf_collector.sv",
    "rtl/vrf_operand_out.sv",
    "rtl/vrf_slice.sv"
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
  "bench": {
    "top": "seginus_vrf_tb",
    "files": [
      "rtl/vrf_sync.sv",
      "rtl/vrf_reset_sync.sv",
      "rtl/vrf_issue_seq.sv",
      "rtl/vrf_scoreboard.sv",
      "rtl/vrf_bank_arb.sv",
      "rtl/vrf_collect_ctl.sv",
      "rtl/vrf_opsel_dist.sv",
      "rtl/vrf_write_arb.sv",
      "rtl/vrf_apb_regs.sv",
      "rtl/vrf_bist_ctl.sv",
      "rtl/seginus_vrf.sv",
      "model/vrf_model.sv",
      "tb/seginus_vrf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.gen_slice[0].u_slice",
    "plusargs": [
      "+test=wave32_rate",
      "+test=virus_workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=landing",
      "+test=bank_pressure",
      "+test=return_bypass",
      "+test=pending_hold",
      "+test=core_reset",
      "+test=reset_pending",
      "+test=bist_apb",
      "+test=bist_fault +ram_fault"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/vrf_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrf_slice/config.mk",
    "sdc": [
      "constraints/vrf_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
