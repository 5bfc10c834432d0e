{
  "top": "kudus_ddp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_unit.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/gated_fifo.sv",
    "rtl/ingress.sv",
    "rtl/header_unit.sv",
    "rtl/task_bank.sv",
    "rtl/task_unit.sv",
    "rtl/crc_unit.sv",
    "rtl/gf_multiplier.sv",
    "rtl/accumulator_file.sv",
    "rtl/combine_unit.sv",
    "rtl/sgl_cache.sv",
    "rtl/burst_table.sv",
    "rtl/segment_planner.sv",
    "rtl/burst_planner.sv",
    "rtl/byte_rotator.sv",
    "rtl/beat_sequencer.sv",
    "rtl/write_master.sv",
    "rtl/place_unit.sv",
    "rtl/event_unit.sv",
    "rtl/csr_unit.sv",
    "rtl/kudus_ddp.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "kudus_ddp_tb",
    "files": ["tb/reference_model.sv", "tb/kudus_ddp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=pages",
                 "+test=spacing", "+test=errors", "+test=sgl", "+test=axi", "+test=csr", "+test=reset_core",
                 "+test=reset_reg", "+test=reset_handshake"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
