{
  "top": "lcs",
  "files": [
    "rtl/lcs_clock_gate.sv",
    "rtl/lcs_sync.sv",
    "rtl/lcs_reset_sync.sv",
    "rtl/lcs_sram.sv",
    "rtl/lcs_feedthrough.sv",
    "rtl/lcs_apb_port.sv",
    "rtl/lcs_regfile.sv",
    "rtl/lcs_quantizer.sv",
    "rtl/lcs_edge.sv",
    "rtl/lcs_framer.sv",
    "rtl/lcs_shadow.sv",
    "rtl/lcs_front.sv",
    "rtl/lcs_acs_lane.sv",
    "rtl/lcs_forward_array.sv",
    "rtl/lcs_sequencer.sv",
    "rtl/lcs_argmin.sv",
    "rtl/lcs_traceback.sv",
    "rtl/lcs_contour_port.sv",
    "rtl/lcs_search.sv",
    "rtl/lcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.259, "target_ns": 9.259},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lcs_tb",
    "files": ["tb/sram_model.sv", "tb/lcs_tb.sv"],
    "inc": ["tb"],
    "data": [
      "tests/cases/normal.txt",
      "tests/cases/wall_dim_oval.txt",
      "tests/cases/wall_mid_lobed.txt",
      "tests/cases/wall_bright_eccentric.txt",
      "tests/cases/speckle_heavy.txt",
      "tests/cases/shadow_sectors.txt",
      "tests/cases/settings_varied.txt",
      "tests/cases/seam_outer.txt",
      "tests/cases/seam_inner.txt",
      "tests/cases/seam_jump.txt",
      "tests/cases/seam_spiral.txt",
      "tests/cases/flat.txt",
      "tests/cases/flat_shadowed.txt",
      "tests/cases/catheter_bright.txt",
      "tests/cases/back_to_back.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=malformed +seed=2",
      "+test=truncated +seed=3",
      "+test=backpressure +seed=4",
      "+test=settings +seed=5",
      "+test=resets +seed=6",
      "+test=cases_walls +seed=7",
      "+test=cases_edges +seed=8",
      "+test=cases_shadows +seed=9",
      "+test=cases_seams +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lcs_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
