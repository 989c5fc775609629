{
  "top": "duisburg_taa",
  "files": [
    "build/eco/rtl/taa_pkg.sv",
    "build/eco/rtl/duisburg_taa.sv",
    "build/eco/rtl/taa_bank_arbiter.sv",
    "build/eco/rtl/taa_bank_tile.sv",
    "build/eco/rtl/taa_clock_gate.sv",
    "build/eco/rtl/taa_command_fifo.sv",
    "build/eco/rtl/taa_command_station.sv",
    "build/eco/rtl/taa_config_station.sv",
    "build/eco/rtl/taa_credit_station.sv",
    "build/eco/rtl/taa_desc_queue.sv",
    "build/eco/rtl/taa_extract.sv",
    "build/eco/rtl/taa_group_reader.sv",
    "build/eco/rtl/taa_ingest.sv",
    "build/eco/rtl/taa_landing_fifo.sv",
    "build/eco/rtl/taa_macro_array.sv",
    "build/eco/rtl/taa_pass_stage.sv",
    "build/eco/rtl/taa_reg_block.sv",
    "build/eco/rtl/taa_request_fifo.sv",
    "build/eco/rtl/taa_request_issue.sv",
    "build/eco/rtl/taa_request_station.sv",
    "build/eco/rtl/taa_reset_station.sv",
    "build/eco/rtl/taa_reset_sync.sv",
    "build/eco/rtl/taa_return_arbiter.sv",
    "build/eco/rtl/taa_return_queue.sv",
    "build/eco/rtl/taa_return_station.sv",
    "build/eco/rtl/taa_skid_buffer.sv",
    "build/eco/rtl/taa_sram.sv",
    "build/eco/rtl/taa_wait_monitor.sv",
    "build/eco/rtl/taa_window_aligner.sv",
    "build/eco/rtl/taa_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "duisburg_taa_tb",
    "files": ["build/eco/tb/duisburg_taa_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=capacity",
      "+test=stalls",
      "+test=windows",
      "+test=overrun",
      "+test=registers",
      "+test=resets",
      "+test=passbus",
      "+test=credits",
      "+test=laps",
      "+test=aging"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/taa_model.py",
  "macros": ["taa_bank_tile", "taa_extract", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/duisburg_taa/config.mk", "sdc": ["constraints/duisburg_taa.func.sdc"]},
  "goal": {"figure": "bench_output_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
