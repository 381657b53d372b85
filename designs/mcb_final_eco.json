{
  "top": "mcb",
  "files": [
    "build/mcb_final_eco/source/rtl/mcb_sync.sv",
    "build/mcb_final_eco/source/rtl/mcb_clock_gate.sv",
    "build/mcb_final_eco/source/rtl/mcb_sram_64x64.sv",
    "build/mcb_final_eco/source/rtl/mcb_cdc_fifo.sv",
    "build/mcb_final_eco/source/rtl/mcb_ahb_slave.sv",
    "build/mcb_final_eco/source/rtl/mcb_regs.sv",
    "build/mcb_final_eco/source/rtl/mcb_rr_arbiter.sv",
    "build/mcb_final_eco/source/rtl/mcb_arbiter.sv",
    "build/mcb_final_eco/source/rtl/mcb_ingress.sv",
    "build/mcb_final_eco/source/rtl/mcb_egress.sv",
    "build/mcb_final_eco/source/rtl/mcb_barrier.sv",
    "build/mcb_final_eco/source/rtl/mcb_monitor.sv",
    "build/mcb_final_eco/source/rtl/mcb.sv"
  ],
  "inc": [],
  "defines": ["MCB_MONITORS"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "mcb_tb",
    "files": ["model/mcb_model_pkg.sv", "model/mcb_monitor_model_pkg.sv", "tb/mcb_tb.sv"],
    "inc": ["tb"],
    "defines": ["MCB_MONITORS"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=barrier", "+test=errors", "+test=resets",
                 "+test=ahb", "+test=credits", "+test=backlog", "+test=random +seed=1", "+test=random +seed=2",
                 "+test=random +seed=3", "+test=monitors"]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcb_model_pkg.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
