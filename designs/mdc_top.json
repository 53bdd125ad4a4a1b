{
  "top": "mdc_top",
  "files": [
    "rtl/mdc_pkg.sv",
    "rtl/mdc_sync.sv",
    "rtl/mdc_reset_sync.sv",
    "rtl/mdc_clock_gate.sv",
    "rtl/mdc_sram_tag.sv",
    "rtl/mdc_sram_data.sv",
    "rtl/mdc_rf_stall.sv",
    "rtl/mdc_tsensor.sv",
    "rtl/mdc_slice_array.sv",
    "rtl/mdc_slice_input.sv",
    "rtl/mdc_slice_state.sv",
    "rtl/mdc_slice_pending.sv",
    "rtl/mdc_slice_lookup.sv",
    "rtl/mdc_slice_update.sv",
    "rtl/mdc_slice_fill.sv",
    "rtl/mdc_slice_writeback.sv",
    "rtl/mdc_slice_fwb_queue.sv",
    "rtl/mdc_slice_flush.sv",
    "rtl/mdc_slice.sv",
    "rtl/mdc_west_in.sv",
    "rtl/mdc_config.sv",
    "rtl/mdc_flush.sv",
    "rtl/mdc_hazard.sv",
    "rtl/mdc_stall_buffer.sv",
    "rtl/mdc_dispatch.sv",
    "rtl/mdc_frontend.sv",
    "rtl/mdc_release.sv",
    "rtl/mdc_write_queue.sv",
    "rtl/mdc_ort.sv",
    "rtl/mdc_east_arb.sv",
    "rtl/mdc_east_out.sv",
    "rtl/mdc_east_in.sv",
    "rtl/mdc_response.sv",
    "rtl/mdc_backend.sv",
    "rtl/mdc_sensor_if.sv",
    "rtl/mdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "sensor_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdc_tb",
    "files": [
      "model/mdc_reference_pkg.sv",
      "tb/mdc_tb_pkg.sv",
      "tb/mdc_host_model.sv",
      "tb/mdc_dram_model.sv",
      "tb/mdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=mixed",
      "+test=hazards",
      "+test=misses",
      "+test=writes",
      "+test=credits,rdata_credit,wdata_credit",
      "+test=flush",
      "+test=config,wrapped_region",
      "+test=reset",
      "+test=sensor",
      "+test=workload",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdc_reference_pkg.sv",
  "macros": [
    "mdc_slice",
    "mdc_tsensor",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdc_top/config.mk",
    "sdc": [
      "flow/mdc_top/constraints/mdc_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
