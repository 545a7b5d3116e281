{
  "top": "cre_top",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_2p.sv",
    "rtl/cre_lane_compare.sv",
    "rtl/cre_lane_max.sv",
    "rtl/cre_lane_align.sv",
    "rtl/cre_lane_csa.sv",
    "rtl/cre_lane_prefix_add.sv",
    "rtl/cre_lane_lzc.sv",
    "rtl/cre_lane_round.sv",
    "rtl/cre_reduce_lane.sv",
    "rtl/cre_bank_wr.sv",
    "rtl/cre_bank_rd.sv",
    "rtl/cre_bank.sv",
    "rtl/cre_src_port.sv",
    "rtl/cre_align.sv",
    "rtl/cre_xbar.sv",
    "rtl/cre_egress.sv",
    "rtl/cre_apb.sv",
    "rtl/cre_regs.sv",
    "rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cre_top_tb",
    "files": ["tb/fakeregfile_128x64.sv", "tb/cre_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/reduce_vectors.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=numerics", "+test=stalls", "+test=resets", "+test=apb_resets", "+test=window",
                 "+test=errors", "+test=mask", "+test=scan_resets", "+test=regs", "+test=random",
                 "+test=activation"]
  },
  "spec": "doc/spec.rst",
  "model": "model/cre_model.py",
  "macros": ["cre_bank", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cre_top/config.mk", "sdc": ["constraints/cre_top.sdc"]},
  "goal": {"figure": "bench_egress_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
