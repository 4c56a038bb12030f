{
  "top": "mfib",
  "files": ["rtl/mfib_pkg.sv", "rtl/mfib_secded_decode.sv", "rtl/mfib_sram.sv", "rtl/mfib_mbist_compare.sv",
            "rtl/mfib_level.sv", "rtl/mfib_slice.sv", "rtl/mfib_secded_encode.sv", "rtl/mfib_sync.sv",
            "rtl/mfib_clock_gate.sv", "rtl/mfib_clock_mux.sv", "rtl/mfib_clock_controller.sv",
            "rtl/mfib_request.sv", "rtl/mfib_rpf_check.sv", "rtl/mfib_result.sv", "rtl/mfib_tap.sv",
            "rtl/mfib_mbist_sequencer.sv", "rtl/mfib.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
             {"port": "jtag_tck", "period_ns": 20.0, "target_ns": 20.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "jtag_trst_n", "active": "low", "sync": false}],
  "bench": {"top": "mfib_tb", "files": ["tb/mfib_fault_pkg.sv", "tb/mfib_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=classes", "+test=config", "+test=core_reset", "+test=tap",
                         "+test=mbist", "+test=mbist_abort", "+test=test_exit", "+test=dr2", "+test=levels",
                         "+test=tap_edges", "+test=mbist_reset_start"]},
  "spec": "doc/plan.rst",
  "model": "model/mfib_model.py",
  "macros": ["fakeram_256x64", "mfib_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/mfib/config.mk", "sdc": ["constraints/mfib/func.sdc"]},
  "goal": {"figure": "bench_results_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
