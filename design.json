{
  "top": "duisburg_taa",
  "files": [
    "rtl/taa_pkg.sv",
    "rtl/duisburg_taa.sv",
    "rtl/taa_bank_arbiter.sv",
    "rtl/taa_bank_tile.sv",
    "rtl/taa_clock_gate.sv",
    "rtl/taa_command_fifo.sv",
    "rtl/taa_command_station.sv",
    "rtl/taa_config_station.sv",
    "rtl/taa_credit_station.sv",
    "rtl/taa_desc_queue.sv",
    "rtl/taa_extract.sv",
    "rtl/taa_group_reader.sv",
    "rtl/taa_ingest.sv",
    "rtl/taa_landing_fifo.sv",
    "rtl/taa_macro_array.sv",
    "rtl/taa_pass_stage.sv",
    "rtl/taa_reg_block.sv",
    "rtl/taa_request_fifo.sv",
    "rtl/taa_request_issue.sv",
    "rtl/taa_request_station.sv",
    "rtl/taa_reset_station.sv",
    "rtl/taa_reset_sync.sv",
    "rtl/taa_return_arbiter.sv",
    "rtl/taa_return_queue.sv",
    "rtl/taa_return_station.sv",
    "rtl/taa_skid_buffer.sv",
    "rtl/taa_sram.sv",
    "rtl/taa_wait_monitor.sv",
    "rtl/taa_window_aligner.sv",
    "rtl/taa_write_queue.sv"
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
    "files": ["tb/duisburg_taa_tb.sv"],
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
      "+test=laps"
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
