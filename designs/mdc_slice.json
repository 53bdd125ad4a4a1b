{
  "top": "mdc_slice",
  "files": [
    "rtl/mdc_pkg.sv",
    "rtl/mdc_slice.sv",
    "rtl/mdc_slice_input.sv",
    "rtl/mdc_slice_lookup.sv",
    "rtl/mdc_slice_update.sv",
    "rtl/mdc_slice_array.sv",
    "rtl/mdc_slice_state.sv",
    "rtl/mdc_slice_pending.sv",
    "rtl/mdc_slice_fill.sv",
    "rtl/mdc_slice_writeback.sv",
    "rtl/mdc_slice_fwb_queue.sv",
    "rtl/mdc_slice_flush.sv",
    "rtl/mdc_sram_tag.sv",
    "rtl/mdc_sram_data.sv",
    "rtl/mdc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdc_slice/config.mk",
    "sdc": [
      "flow/mdc_slice/constraints/mdc_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
