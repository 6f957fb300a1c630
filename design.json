{
  "top": "mfu",
  "files": [
    "rtl/mfu_pkg.sv",
    "rtl/mfu_synchronizer.sv",
    "rtl/mfu_reset_synchronizer.sv",
    "rtl/mfu_clock_gate.sv",
    "rtl/mfu_sram_bank.sv",
    "rtl/mfu_telemetry_pipe.sv",
    "rtl/mfu_model_loader.sv",
    "rtl/mfu_apb_registers.sv",
    "rtl/mfu_core_registers.sv",
    "rtl/mfu_mac_lane.sv",
    "rtl/mfu_operand_crossbar.sv",
    "rtl/mfu_operand_fetch.sv",
    "rtl/mfu_lane_arbiter.sv",
    "rtl/mfu_pivot_reciprocal.sv",
    "rtl/mfu_inertia_accumulator.sv",
    "rtl/mfu_column_builder.sv",
    "rtl/mfu_sparse_factorizer.sv",
    "rtl/mfu_solver.sv",
    "rtl/mfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "apb_pclk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "tlm_clk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false},
    {"port": "tlm_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mfu_tb",
    "files": ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/mfu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pivots",
      "+test=saturation",
      "+test=backpressure",
      "+test=malformed",
      "+test=debug +seed=1",
      "+test=resets +seed=3",
      "+test=config +seed=1",
      "+test=telemetry +seed=1",
      "+test=registers +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mfu_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/mfu.sdc"]},
  "goal": {"figure": "model_cycles_spare", "claimed": null},
  "lineage": {"kind": "own", "documents": ["FPGA Multipliers (Pasca, RAIM 2011)"]}
}
