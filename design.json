{
  "top": "affine_mc",
  "files": [
    "rtl/affine_mc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/cmd_if.sv",
    "rtl/affine_mv.sv",
    "rtl/ref_fill.sv",
    "rtl/ref_fetch.sv",
    "rtl/luma_align.sv",
    "rtl/luma_interp.sv",
    "rtl/chroma_align.sv",
    "rtl/chroma_interp.sv",
    "rtl/prof.sv",
    "rtl/bipred_avg.sv",
    "rtl/csr.sv",
    "rtl/affine_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_csr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "affine_mc_tb",
    "files": ["tb/models/fakeregfile_128x64.sv", "tb/reference_model.sv", "tb/affine_mc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_subblock_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
