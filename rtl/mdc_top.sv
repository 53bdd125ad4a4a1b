// ============================================================================
// mdc_top.sv : metadata cache top, four slices and the thermal sensor
// ============================================================================

module mdc_top
  import mdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    sensor_clk,
  input  logic                    rst_n,
  input  logic                    sensor_rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]             scan_out,

  // west request channels
  input  logic                    west_req_valid,
  input  logic [REQ_HDR_BITS-1:0] west_req_hdr,
  output logic                    west_req_crd,
  input  logic                    west_wdata_valid,
  input  logic [BEAT_BITS-1:0]    west_wdata_data,
  output logic                    west_wdata_crd,

  // west response channels
  output logic                    west_rsp_valid,
  output logic [RSP_HDR_BITS-1:0] west_rsp_hdr,
  input  logic                    west_rsp_crd,
  output logic                    west_rdata_valid,
  output logic [BEAT_BITS-1:0]    west_rdata_data,
  input  logic                    west_rdata_crd,

  // east request channels
  output logic                    east_req_valid,
  output logic [REQ_HDR_BITS-1:0] east_req_hdr,
  input  logic                    east_req_crd,
  output logic                    east_wdata_valid,
  output logic [BEAT_BITS-1:0]    east_wdata_data,
  input  logic                    east_wdata_crd,

  // east response channels
  input  logic                    east_rsp_valid,
  input  logic [RSP_HDR_BITS-1:0] east_rsp_hdr,
  output logic                    east_rsp_crd,
  input  logic                    east_rdata_valid,
  input  logic [BEAT_BITS-1:0]    east_rdata_data,
  output logic                    east_rdata_crd
);

  // ---------------------------------------------------------------- resets
  logic clk_rst_n;
  logic sensor_clk_rst_n;

  mdc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  // Each slice takes its reset from a register of its own, placed near it,
  // so that the reset tree of the top stays off the slice's port budget.
  // The registers are kept apart because synthesis would merge them.
  logic [SLICES-1:0] slice_rst_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= clk_rst_n;
    end
  end

  mdc_reset_sync u_sensor_reset_sync (
    .clk       (sensor_clk),
    .rst_in_n  (sensor_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sensor_clk_rst_n)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched after synthesis, so the top's own chains read 0 here.
  logic [SLICES-1:0][3:0] slice_scan_out;

  assign scan_out = {5'b0, slice_scan_out};

  // ---------------------------------------------------------------- nets
  logic                                 wdq_valid;
  logic [BEAT_BITS-1:0]                 wdq_data;
  logic [3:0]                           wdq_count;
  logic                                 wdq_pop;
  logic                                 wrq_push;
  logic [HOST_TAG_BITS-1:0]             wrq_tag;
  logic [ADDR_BITS-1:0]                 wrq_addr;
  logic                                 wrq_drop;
  logic                                 wrq_ready;
  logic [SLICES-1:0]                    rdq_push;
  logic [HOST_TAG_BITS-1:0]             rdq_tag;
  logic [ADDR_BITS-1:0]                 rdq_addr;
  logic [SLICES-1:0]                    rdq_ready;
  logic                                 loc_valid;
  logic [RSP_HDR_BITS-1:0]              loc_hdr;
  logic [63:0]                          loc_data;
  logic                                 loc_ready;
  logic [ADDR_BITS-1:0]                 meta_base;
  logic                                 sensor_enable;
  logic                                 wb_idle;
  logic                                 bad_rsp;
  logic [9:0]                           sensor_code;
  logic [15:0]                          sensor_count;

  logic [SLICES-1:0]                    lkp_valid;
  logic [ENTRY_BITS-1:0]                lkp_entry;
  logic [SET_BITS-1:0]                  lkp_set;
  logic [TAG_BITS-1:0]                  lkp_tag;
  logic [1:0]                           lkp_word;
  logic [5:0]                           lkp_field;
  logic                                 lkp_read;
  logic                                 lkp_update;
  logic [1:0]                           lkp_value;
  logic                                 lkp_replay;
  logic                                 lkp_retry;
  logic                                 lkp_bypass;
  logic                                 lkp_release;
  logic [1:0]                           lkp_pend;
  logic [SLICES-1:0]                    lkp_crd;

  logic [SLICES-1:0]                    res_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]    res_entry;
  logic [SLICES-1:0][1:0]               res_code;
  logic [SLICES-1:0][1:0]               res_value;
  logic [SLICES-1:0][1:0]               res_pend;
  logic [SLICES-1:0]                    res_read;
  logic [SLICES-1:0]                    inst_valid;
  logic [SLICES-1:0][1:0]               inst_pend;
  logic [SLICES-1:0]                    open_ok;

  logic [SLICES-1:0]                    fwb_valid;
  logic [SLICES-1:0]                    fwb_write;
  logic [SLICES-1:0][1:0]               fwb_buf;
  logic [SLICES-1:0][LINE_BITS-1:0]     fwb_line;
  logic [SLICES-1:0]                    fwb_pop;
  logic [SLICES-1:0]                    wb_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]     wb_data;
  logic [SLICES-1:0]                    wb_pull;
  logic [SLICES-1:0]                    fill_valid;
  logic [1:0]                           fill_buf;
  logic                                 fill_beat;
  logic [BEAT_BITS-1:0]                 fill_data;

  logic                                 flush_start;
  logic [SLICES-1:0]                    flush_done;
  logic [SLICES-1:0]                    slice_empty;
  logic [SLICES-1:0]                    slice_idle;

  logic                                 tsensor_start;
  logic [9:0]                           tsensor_code;
  logic                                 tsensor_valid;

  // ---------------------------------------------------------------- request side
  mdc_frontend u_frontend (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_mode        (test_mode),
    .west_req_valid   (west_req_valid),
    .west_req_hdr     (west_req_hdr),
    .west_req_crd     (west_req_crd),
    .west_wdata_valid (west_wdata_valid),
    .west_wdata_data  (west_wdata_data),
    .west_wdata_crd   (west_wdata_crd),
    .wdq_valid        (wdq_valid),
    .wdq_data         (wdq_data),
    .wdq_count        (wdq_count),
    .wdq_pop          (wdq_pop),
    .wrq_push         (wrq_push),
    .wrq_tag          (wrq_tag),
    .wrq_addr         (wrq_addr),
    .wrq_drop         (wrq_drop),
    .wrq_ready        (wrq_ready),
    .rdq_push         (rdq_push),
    .rdq_tag          (rdq_tag),
    .rdq_addr         (rdq_addr),
    .rdq_ready        (rdq_ready),
    .lkp_valid        (lkp_valid),
    .lkp_entry        (lkp_entry),
    .lkp_set          (lkp_set),
    .lkp_tag          (lkp_tag),
    .lkp_word         (lkp_word),
    .lkp_field        (lkp_field),
    .lkp_read         (lkp_read),
    .lkp_update       (lkp_update),
    .lkp_value        (lkp_value),
    .lkp_replay       (lkp_replay),
    .lkp_retry        (lkp_retry),
    .lkp_bypass       (lkp_bypass),
    .lkp_release      (lkp_release),
    .lkp_pend         (lkp_pend),
    .lkp_crd          (lkp_crd),
    .res_valid        (res_valid),
    .res_entry        (res_entry),
    .res_code         (res_code),
    .res_pend         (res_pend),
    .res_read         (res_read),
    .inst_valid       (inst_valid),
    .inst_pend        (inst_pend),
    .open_ok          (open_ok),
    .slice_idle       (slice_idle),
    .slice_empty      (slice_empty),
    .flush_done       (flush_done),
    .flush_start      (flush_start),
    .loc_valid        (loc_valid),
    .loc_hdr          (loc_hdr),
    .loc_data         (loc_data),
    .loc_ready        (loc_ready),
    .meta_base        (meta_base),
    .sensor_enable    (sensor_enable),
    .wb_idle          (wb_idle),
    .bad_rsp          (bad_rsp),
    .sensor_code      (sensor_code),
    .sensor_count     (sensor_count)
  );

  // ---------------------------------------------------------------- east side and response path
  mdc_backend u_backend (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .test_mode        (test_mode),
    .east_req_valid   (east_req_valid),
    .east_req_hdr     (east_req_hdr),
    .east_req_crd     (east_req_crd),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_data  (east_wdata_data),
    .east_wdata_crd   (east_wdata_crd),
    .east_rsp_valid   (east_rsp_valid),
    .east_rsp_hdr     (east_rsp_hdr),
    .east_rsp_crd     (east_rsp_crd),
    .east_rdata_valid (east_rdata_valid),
    .east_rdata_data  (east_rdata_data),
    .east_rdata_crd   (east_rdata_crd),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_hdr     (west_rsp_hdr),
    .west_rsp_crd     (west_rsp_crd),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_data  (west_rdata_data),
    .west_rdata_crd   (west_rdata_crd),
    .wdq_valid        (wdq_valid),
    .wdq_data         (wdq_data),
    .wdq_count        (wdq_count),
    .wdq_pop          (wdq_pop),
    .wrq_push         (wrq_push),
    .wrq_tag          (wrq_tag),
    .wrq_addr         (wrq_addr),
    .wrq_drop         (wrq_drop),
    .wrq_ready        (wrq_ready),
    .rdq_push         (rdq_push),
    .rdq_tag          (rdq_tag),
    .rdq_addr         (rdq_addr),
    .rdq_ready        (rdq_ready),
    .loc_valid        (loc_valid),
    .loc_hdr          (loc_hdr),
    .loc_data         (loc_data),
    .loc_ready        (loc_ready),
    .meta_base        (meta_base),
    .wb_idle          (wb_idle),
    .bad_rsp          (bad_rsp),
    .res_valid        (res_valid),
    .res_code         (res_code),
    .res_value        (res_value),
    .res_read         (res_read),
    .fwb_valid        (fwb_valid),
    .fwb_write        (fwb_write),
    .fwb_buf          (fwb_buf),
    .fwb_line         (fwb_line),
    .fwb_pop          (fwb_pop),
    .wb_valid         (wb_valid),
    .wb_data          (wb_data),
    .wb_pull          (wb_pull),
    .fill_valid       (fill_valid),
    .fill_buf         (fill_buf),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data)
  );

  // ---------------------------------------------------------------- slices
  mdc_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice_scan_out[0]),
    .lkp_valid   (lkp_valid[0]),
    .lkp_entry   (lkp_entry),
    .lkp_set     (lkp_set),
    .lkp_tag     (lkp_tag),
    .lkp_word    (lkp_word),
    .lkp_field   (lkp_field),
    .lkp_read    (lkp_read),
    .lkp_update  (lkp_update),
    .lkp_value   (lkp_value),
    .lkp_replay  (lkp_replay),
    .lkp_retry   (lkp_retry),
    .lkp_bypass  (lkp_bypass),
    .lkp_release (lkp_release),
    .lkp_pend    (lkp_pend),
    .lkp_crd     (lkp_crd[0]),
    .res_valid   (res_valid[0]),
    .res_entry   (res_entry[0]),
    .res_code    (res_code[0]),
    .res_value   (res_value[0]),
    .res_pend    (res_pend[0]),
    .res_read    (res_read[0]),
    .inst_valid  (inst_valid[0]),
    .inst_pend   (inst_pend[0]),
    .open_ok     (open_ok[0]),
    .fwb_valid   (fwb_valid[0]),
    .fwb_write   (fwb_write[0]),
    .fwb_buf     (fwb_buf[0]),
    .fwb_line    (fwb_line[0]),
    .fwb_pop     (fwb_pop[0]),
    .wb_valid    (wb_valid[0]),
    .wb_data     (wb_data[0]),
    .wb_pull     (wb_pull[0]),
    .fill_valid  (fill_valid[0]),
    .fill_buf    (fill_buf),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .flush_start (flush_start),
    .flush_done  (flush_done[0]),
    .empty       (slice_empty[0]),
    .idle        (slice_idle[0])
  );

  mdc_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice_scan_out[1]),
    .lkp_valid   (lkp_valid[1]),
    .lkp_entry   (lkp_entry),
    .lkp_set     (lkp_set),
    .lkp_tag     (lkp_tag),
    .lkp_word    (lkp_word),
    .lkp_field   (lkp_field),
    .lkp_read    (lkp_read),
    .lkp_update  (lkp_update),
    .lkp_value   (lkp_value),
    .lkp_replay  (lkp_replay),
    .lkp_retry   (lkp_retry),
    .lkp_bypass  (lkp_bypass),
    .lkp_release (lkp_release),
    .lkp_pend    (lkp_pend),
    .lkp_crd     (lkp_crd[1]),
    .res_valid   (res_valid[1]),
    .res_entry   (res_entry[1]),
    .res_code    (res_code[1]),
    .res_value   (res_value[1]),
    .res_pend    (res_pend[1]),
    .res_read    (res_read[1]),
    .inst_valid  (inst_valid[1]),
    .inst_pend   (inst_pend[1]),
    .open_ok     (open_ok[1]),
    .fwb_valid   (fwb_valid[1]),
    .fwb_write   (fwb_write[1]),
    .fwb_buf     (fwb_buf[1]),
    .fwb_line    (fwb_line[1]),
    .fwb_pop     (fwb_pop[1]),
    .wb_valid    (wb_valid[1]),
    .wb_data     (wb_data[1]),
    .wb_pull     (wb_pull[1]),
    .fill_valid  (fill_valid[1]),
    .fill_buf    (fill_buf),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .flush_start (flush_start),
    .flush_done  (flush_done[1]),
    .empty       (slice_empty[1]),
    .idle        (slice_idle[1])
  );

  mdc_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice_scan_out[2]),
    .lkp_valid   (lkp_valid[2]),
    .lkp_entry   (lkp_entry),
    .lkp_set     (lkp_set),
    .lkp_tag     (lkp_tag),
    .lkp_word    (lkp_word),
    .lkp_field   (lkp_field),
    .lkp_read    (lkp_read),
    .lkp_update  (lkp_update),
    .lkp_value   (lkp_value),
    .lkp_replay  (lkp_replay),
    .lkp_retry   (lkp_retry),
    .lkp_bypass  (lkp_bypass),
    .lkp_release (lkp_release),
    .lkp_pend    (lkp_pend),
    .lkp_crd     (lkp_crd[2]),
    .res_valid   (res_valid[2]),
    .res_entry   (res_entry[2]),
    .res_code    (res_code[2]),
    .res_value   (res_value[2]),
    .res_pend    (res_pend[2]),
    .res_read    (res_read[2]),
    .inst_valid  (inst_valid[2]),
    .inst_pend   (inst_pend[2]),
    .open_ok     (open_ok[2]),
    .fwb_valid   (fwb_valid[2]),
    .fwb_write   (fwb_write[2]),
    .fwb_buf     (fwb_buf[2]),
    .fwb_line    (fwb_line[2]),
    .fwb_pop     (fwb_pop[2]),
    .wb_valid    (wb_valid[2]),
    .wb_data     (wb_data[2]),
    .wb_pull     (wb_pull[2]),
    .fill_valid  (fill_valid[2]),
    .fill_buf    (fill_buf),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .flush_start (flush_start),
    .flush_done  (flush_done[2]),
    .empty       (slice_empty[2]),
    .idle        (slice_idle[2])
  );

  mdc_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice_scan_out[3]),
    .lkp_valid   (lkp_valid[3]),
    .lkp_entry   (lkp_entry),
    .lkp_set     (lkp_set),
    .lkp_tag     (lkp_tag),
    .lkp_word    (lkp_word),
    .lkp_field   (lkp_field),
    .lkp_read    (lkp_read),
    .lkp_update  (lkp_update),
    .lkp_value   (lkp_value),
    .lkp_replay  (lkp_replay),
    .lkp_retry   (lkp_retry),
    .lkp_bypass  (lkp_bypass),
    .lkp_release (lkp_release),
    .lkp_pend    (lkp_pend),
    .lkp_crd     (lkp_crd[3]),
    .res_valid   (res_valid[3]),
    .res_entry   (res_entry[3]),
    .res_code    (res_code[3]),
    .res_value   (res_value[3]),
    .res_pend    (res_pend[3]),
    .res_read    (res_read[3]),
    .inst_valid  (inst_valid[3]),
    .inst_pend   (inst_pend[3]),
    .open_ok     (open_ok[3]),
    .fwb_valid   (fwb_valid[3]),
    .fwb_write   (fwb_write[3]),
    .fwb_buf     (fwb_buf[3]),
    .fwb_line    (fwb_line[3]),
    .fwb_pop     (fwb_pop[3]),
    .wb_valid    (wb_valid[3]),
    .wb_data     (wb_data[3]),
    .wb_pull     (wb_pull[3]),
    .fill_valid  (fill_valid[3]),
    .fill_buf    (fill_buf),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .flush_start (flush_start),
    .flush_done  (flush_done[3]),
    .empty       (slice_empty[3]),
    .idle        (slice_idle[3])
  );

  // ---------------------------------------------------------------- thermal sensor
  mdc_sensor_if u_sensor_if (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sensor_enable (sensor_enable),
    .sensor_code   (sensor_code),
    .sensor_count  (sensor_count),
    .sensor_clk    (sensor_clk),
    .sensor_rst_n  (sensor_clk_rst_n),
    .start         (tsensor_start),
    .code          (tsensor_code),
    .valid         (tsensor_valid)
  );

  mdc_tsensor u_tsensor (
    .clk   (sensor_clk),
    .start (tsensor_start),
    .code  (tsensor_code),
    .valid (tsensor_valid)
  );

endmodule
