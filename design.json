{
  "top": "flu",
  "files": [
    "rtl/flu_sync.sv",
    "rtl/flu_reset_sync.sv",
    "rtl/flu_clock_gate.sv",
    "rtl/flu_tile_ram.sv",
    "rtl/flu_record_ram.sv",
    "rtl/flu_capture.sv",
    "rtl/flu_align.sv",
    "rtl/flu_tile.sv",
    "rtl/flu_record_builder.sv",
    "rtl/flu_record_fifo.sv",
    "rtl/flu_record_stage.sv",
    "rtl/flu_record_arbiter.sv",
    "rtl/flu_record_buffer.sv",
    "rtl/flu_sweep.sv",
    "rtl/flu_ahb_regs.sv",
    "rtl/flu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pat", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_drain", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_pat_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_drain_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "flu_tb",
    "files": ["model/flu_model.sv", "tb/flu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=delays", "+test=buffer_full", "+test=burst", "+test=sweep",
                 "+test=reset_pat", "+test=reset_drain", "+test=reset_ahb", "+test=commands", "+test=config",
                 "+test=review"]
  },
  "spec": "doc/interface.rst",
  "model": "model/flu_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/flu_func.sdc", "constraints/flu_shift.sdc"]},
  "goal": {"figure": "bench_vectors_per_site_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
