{
  "top": "spfi_port",
  "files": ["build/eco2/source/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "spfi_port_tb",
    "files": ["build/eco2/source/tb/spfi_ref_model.sv", "build/eco2/source/tb/spfi_link_models.sv", "build/eco2/source/tb/spfi_port_tb.sv"],
    "inc": ["build/eco2/source/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=paced", "+test=rxframe", "+test=txrules", "+test=errors",
                 "+test=resets +verilator+rand+reset+2", "+test=linkoff", "+test=mbist", "+test=regs", "+test=peak",
                 "+test=power_on +verilator+rand+reset+2 +verilator+seed+8"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/source/tb/spfi_ref_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/spfi_port_func.sdc"]},
  "goal": {"figure": "bench_packet_cycles_x100", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
