{
  "top": "mvdr_engine",
  "files": [
    "rtl/mvdr_solver_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/bank_32x46.sv",
    "rtl/mvdr_reset.sv",
    "rtl/mvdr_input.sv",
    "rtl/mvdr_framer.sv",
    "rtl/mvdr_config.sv",
    "rtl/mvdr_transform.sv",
    "rtl/mvdr_covariance_lane.sv",
    "rtl/mvdr_covariance.sv",
    "rtl/mvdr_solver_program.sv",
    "rtl/mvdr_bit_length.sv",
    "rtl/mvdr_align.sv",
    "rtl/mvdr_round.sv",
    "rtl/mvdr_load_scale.sv",
    "rtl/mvdr_regfile.sv",
    "rtl/mvdr_lane.sv",
    "rtl/mvdr_recip.sv",
    "rtl/mvdr_solver.sv",
    "rtl/mvdr_beamformer.sv",
    "rtl/mvdr_output.sv",
    "rtl/mvdr_engine.sv"
  ],
  "inc": [],
  "defines": ["MVDR_LANES=2"],
  "clocks": [{"port": "clk", "period_ns": 0.92477, "target_ns": 0.92477}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mvdr_engine_tb",
    "files": ["tb/mvdr_engine_tb.sv"],
    "inc": [],
    "defines": ["MVDR_LANES=2"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=frame_err",
      "+test=inr_sweep",
      "+test=weak_element",
      "+test=freeze",
      "+test=full_scale",
      "+test=low_noise",
      "+test=shift_change",
      "+test=steer_tear",
      "+test=singular",
      "+test=near_look"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": ["fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
