{
  "top": "ijiraq_flt",
  "files": ["rtl/flt_pkg.sv", "rtl/flt_bank_ram.sv", "rtl/flt_hop_ram.sv", "rtl/flt_clock_gate.sv",
            "rtl/flt_sync.sv", "rtl/flt_reset_sync.sv", "rtl/flt_fence.sv", "rtl/flt_engine.sv",
            "rtl/flt_slice.sv", "rtl/ijiraq_flt.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "tb_ijiraq_flt", "files": ["tb/tb_ijiraq_flt.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=smoke"]},
  "spec": "doc/specification.rst",
  "model": "model/flt_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ijiraq_flt/config.tcl", "sdc": ["constraints/ijiraq_flt_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
