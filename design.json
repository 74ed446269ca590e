{
  "top": "orf",
  "files": [
    "rtl/orf_pkg.sv",
    "rtl/orf_reset_sync.sv",
    "rtl/orf_clock_gate.sv",
    "rtl/orf_sram_512x32.sv",
    "rtl/orf_axis_in.sv",
    "rtl/orf_column_writer.sv",
    "rtl/orf_window_loader.sv",
    "rtl/orf_converter.sv",
    "rtl/orf_window_array.sv",
    "rtl/orf_radius.sv",
    "rtl/orf_distance_lane.sv",
    "rtl/orf_support_counter.sv",
    "rtl/orf_axis_out.sv",
    "rtl/orf_axil_regs.sv",
    "rtl/orf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.71565, "target_ns": 12.71565},
    {"port": "clk_cfg", "period_ns": 25.4313, "target_ns": 25.4313}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "orf_tb",
    "files": ["tb/orf_model_pkg.sv", "tb/orf_check_pkg.sv", "tb/orf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sensor_rate",
      "+test=backpressure",
      "+test=malformed",
      "+test=config_frames",
      "+test=corner_cases",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=axil",
      "+test=random +seed=2",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/orf_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_point", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
