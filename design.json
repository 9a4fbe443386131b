{
  "top": "ijiraq_flt",
  "files": ["rtl/flt_pkg.sv", "rtl/flt_bank_ram.sv", "rtl/flt_hop_ram.sv", "rtl/flt_clock_gate.sv",
            "rtl/flt_sync.sv", "rtl/flt_reset_sync.sv", "rtl/flt_fence.sv", "rtl/flt_hop_pick.sv", "rtl/flt_engine.sv",
            "rtl/flt_lookup_queue.sv", "rtl/flt_in_queue.sv", "rtl/flt_issue.sv", "rtl/flt_bank_compare.sv",
            "rtl/flt_move_mux.sv", "rtl/flt_response.sv", "rtl/flt_slice_credit.sv", "rtl/flt_slice.sv",
            "rtl/flt_crc32.sv", "rtl/flt_seed_hash.sv", "rtl/flt_lookup_in.sv", "rtl/flt_dispatch.sv",
            "rtl/flt_credit.sv", "rtl/flt_rsp_fifo.sv", "rtl/flt_rsp_merge.sv", "rtl/flt_update_path.sv",
            "rtl/flt_clear_ctrl.sv", "rtl/flt_core_regs.sv", "rtl/flt_apb_slave.sv", "rtl/ijiraq_flt.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "tb_ijiraq_flt", "files": ["tb/tb_flt_pkg.sv", "tb/tb_apb_master.sv", "tb/tb_ijiraq_flt.sv"], "inc": [],
            "data": ["tests/cases/workload.hex",
                     "tests/cases/wrap.hex",
                     "tests/cases/chain.hex",
                     "tests/cases/replay.hex",
                     "tests/cases/sameslice.hex",
                     "tests/cases/apb.hex",
                     "tests/cases/corereset.hex",
                     "tests/cases/apbreset.hex",
                     "tests/cases/clear.hex",
                     "tests/cases/flood.hex",
                     "tests/cases/seed.hex",
                     "tests/cases/mixed.hex"],
            "seconds": 40,
            "plusargs": ["+test=workload",
                         "+test=wrap",
                         "+test=chain",
                         "+test=replay",
                         "+test=sameslice",
                         "+test=apb",
                         "+test=corereset",
                         "+test=apbreset",
                         "+test=clear",
                         "+test=flood",
                         "+test=seed",
                         "+test=mixed"]},
  "spec": "doc/specification.rst",
  "model": "model/flt_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "flt_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/ijiraq_flt/config.tcl", "sdc": ["constraints/ijiraq_flt_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
