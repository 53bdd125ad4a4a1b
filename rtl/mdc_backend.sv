// ============================================================================
// mdc_backend.sv : east side of the top, requests out and responses back
// ============================================================================

module mdc_backend
  import mdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // east channels
  output logic                                  east_req_valid,
  output logic [REQ_HDR_BITS-1:0]               east_req_hdr,
  input  logic                                  east_req_crd,
  output logic                                  east_wdata_valid,
  output logic [BEAT_BITS-1:0]                  east_wdata_data,
  input  logic                                  east_wdata_crd,
  input  logic                                  east_rsp_valid,
  input  logic [RSP_HDR_BITS-1:0]               east_rsp_hdr,
  output logic                                  east_rsp_crd,
  input  logic                                  east_rdata_valid,
  input  logic [BEAT_BITS-1:0]                  east_rdata_data,
  output logic                                  east_rdata_crd,

  // west response channels
  output logic                                  west_rsp_valid,
  output logic [RSP_HDR_BITS-1:0]               west_rsp_hdr,
  input  logic                                  west_rsp_crd,
  output logic                                  west_rdata_valid,
  output logic [BEAT_BITS-1:0]                  west_rdata_data,
  input  logic                                  west_rdata_crd,

  // frontend
  input  logic                                  wdq_valid,
  input  logic [BEAT_BITS-1:0]                  wdq_data,
  input  logic [3:0]                            wdq_count,
  output logic                                  wdq_pop,
  input  logic                                  wrq_push,
  input  logic [HOST_TAG_BITS-1:0]              wrq_tag,
  input  logic [ADDR_BITS-1:0]                  wrq_addr,
  input  logic                                  wrq_drop,
  output logic                                  wrq_ready,
  input  logic [SLICES-1:0]                     rdq_push,
  input  logic [HOST_TAG_BITS-1:0]              rdq_tag,
  input  logic [ADDR_BITS-1:0]                  rdq_addr,
  output logic [SLICES-1:0]                     rdq_ready,
  input  logic                                  loc_valid,
  input  logic [RSP_HDR_BITS-1:0]               loc_hdr,
  input  logic [63:0]                           loc_data,
  output logic                                  loc_ready,
  input  logic [ADDR_BITS-1:0]                  meta_base,
  output logic                                  wb_idle,
  output logic                                  bad_rsp,

  // slices
  input  logic [SLICES-1:0]                     res_valid,
  input  logic [SLICES-1:0][1:0]                res_code,
  input  logic [SLICES-1:0][1:0]                res_value,
  input  logic [SLICES-1:0]                     res_read,
  input  logic [SLICES-1:0]                     fwb_valid,
  input  logic [SLICES-1:0]                     fwb_write,
  input  logic [SLICES-1:0][1:0]                fwb_buf,
  input  logic [SLICES-1:0][LINE_BITS-1:0]      fwb_line,
  output logic [SLICES-1:0]                     fwb_pop,
  input  logic [SLICES-1:0]                     wb_valid,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]      wb_data,
  output logic [SLICES-1:0]                     wb_pull,
  output logic [SLICES-1:0]                     fill_valid,
  output logic [1:0]                            fill_buf,
  output logic                                  fill_beat,
  output logic [BEAT_BITS-1:0]                  fill_data
);

  // ---------------------------------------------------------------- nets
  logic [SLICES-1:0]                    read_request;
  logic [SLICES-1:0][HOST_TAG_BITS-1:0] read_tag;
  logic [SLICES-1:0][ADDR_BITS-1:0]     read_addr;
  logic [SLICES-1:0][1:0]               read_value;
  logic [SLICES-1:0]                    read_grant;

  logic                                 write_valid;
  logic [HOST_TAG_BITS-1:0]             write_tag;
  logic [ADDR_BITS-1:0]                 write_addr;
  logic                                 write_drop;
  logic                                 write_pop;

  logic                                 free_valid;
  logic [ORT_BITS-1:0]                  free_index;
  logic                                 alloc;
  logic [1:0]                           alloc_kind;
  logic [17:0]                          alloc_payload;
  logic [7:0]                           lookup_low;
  logic [15:0]                          lookup_high;
  logic                                 lookup_valid;
  logic [1:0]                           lookup_kind;
  logic [17:0]                          lookup_payload;
  logic                                 release_valid;
  logic [ORT_BITS-1:0]                  release_index;

  logic                                 send_valid;
  logic                                 send_write;
  logic [ADDR_BITS-1:0]                 send_addr;
  logic [ORT_BITS-1:0]                  send_index;
  logic                                 order_ready;
  logic                                 order_push;
  logic                                 order_west;
  logic [1:0]                           order_slice;
  logic                                 order_discard;

  logic                                 header_valid;
  logic [19:0]                          header;
  logic [ORT_BITS-1:0]                  header_index;
  logic [7:0]                           header_index_low;
  logic [15:0]                          header_index_high;
  logic                                 header_take;
  logic                                 beat_valid;
  logic [BEAT_BITS-1:0]                 beat_data;
  logic                                 beat_take;
  logic                                 writeback_done;

  // ---------------------------------------------------------------- request side
  mdc_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rdq_push     (rdq_push),
    .rdq_tag      (rdq_tag),
    .rdq_addr     (rdq_addr),
    .rdq_ready    (rdq_ready),
    .res_valid    (res_valid),
    .res_code     (res_code),
    .res_value    (res_value),
    .res_read     (res_read),
    .read_request (read_request),
    .read_tag     (read_tag),
    .read_addr    (read_addr),
    .read_value   (read_value),
    .read_grant   (read_grant)
  );

  mdc_write_queue u_write_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .wrq_push         (wrq_push),
    .wrq_tag          (wrq_tag),
    .wrq_addr         (wrq_addr),
    .wrq_drop         (wrq_drop),
    .wrq_ready        (wrq_ready),
    .wdq_count        (wdq_count),
    .wdq_pop          (wdq_pop),
    .write_valid      (write_valid),
    .write_tag        (write_tag),
    .write_addr       (write_addr),
    .write_drop       (write_drop),
    .write_pop        (write_pop)
  );

  mdc_east_arb u_east_arb (
    .clk            (clk),
    .rst_n          (rst_n),
    .east_req_crd   (east_req_crd),
    .meta_base      (meta_base),
    .write_valid    (write_valid),
    .write_tag      (write_tag),
    .write_addr     (write_addr),
    .write_drop     (write_drop),
    .write_pop      (write_pop),
    .read_request   (read_request),
    .read_tag       (read_tag),
    .read_addr      (read_addr),
    .read_value     (read_value),
    .read_grant     (read_grant),
    .fwb_valid      (fwb_valid),
    .fwb_write      (fwb_write),
    .fwb_buf        (fwb_buf),
    .fwb_line       (fwb_line),
    .fwb_pop        (fwb_pop),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .alloc          (alloc),
    .alloc_kind     (alloc_kind),
    .alloc_payload  (alloc_payload),
    .send_valid     (send_valid),
    .send_write     (send_write),
    .send_addr      (send_addr),
    .send_index     (send_index),
    .order_ready    (order_ready),
    .order_push     (order_push),
    .order_west     (order_west),
    .order_slice    (order_slice),
    .order_discard  (order_discard),
    .writeback_done (writeback_done),
    .wb_idle        (wb_idle)
  );

  mdc_east_out u_east_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .send_valid       (send_valid),
    .send_write       (send_write),
    .send_addr        (send_addr),
    .send_index       (send_index),
    .east_req_valid   (east_req_valid),
    .east_req_hdr     (east_req_hdr),
    .order_push       (order_push),
    .order_west       (order_west),
    .order_slice      (order_slice),
    .order_discard    (order_discard),
    .order_ready      (order_ready),
    .wdq_valid        (wdq_valid),
    .wdq_data         (wdq_data),
    .wdq_pop          (wdq_pop),
    .wb_valid         (wb_valid),
    .wb_data          (wb_data),
    .wb_pull          (wb_pull),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_data  (east_wdata_data),
    .east_wdata_crd   (east_wdata_crd)
  );

  // ---------------------------------------------------------------- outstanding table
  mdc_ort u_ort (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .alloc          (alloc),
    .alloc_kind     (alloc_kind),
    .alloc_payload  (alloc_payload),
    .lookup_low     (lookup_low),
    .lookup_high    (lookup_high),
    .lookup_valid   (lookup_valid),
    .lookup_kind    (lookup_kind),
    .lookup_payload (lookup_payload),
    .release_valid  (release_valid),
    .release_index  (release_index)
  );

  // ---------------------------------------------------------------- response side
  mdc_east_in u_east_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .east_rsp_valid    (east_rsp_valid),
    .east_rsp_hdr      (east_rsp_hdr),
    .east_rsp_crd      (east_rsp_crd),
    .east_rdata_valid  (east_rdata_valid),
    .east_rdata_data   (east_rdata_data),
    .east_rdata_crd    (east_rdata_crd),
    .header_valid      (header_valid),
    .header            (header),
    .header_index      (header_index),
    .header_index_low  (header_index_low),
    .header_index_high (header_index_high),
    .header_take       (header_take),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_take         (beat_take)
  );

  mdc_response u_response (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .header_valid      (header_valid),
    .header            (header),
    .header_index      (header_index),
    .header_index_low  (header_index_low),
    .header_index_high (header_index_high),
    .header_take       (header_take),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_take         (beat_take),
    .lookup_low        (lookup_low),
    .lookup_high       (lookup_high),
    .lookup_valid      (lookup_valid),
    .lookup_kind       (lookup_kind),
    .lookup_payload    (lookup_payload),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .west_rsp_valid    (west_rsp_valid),
    .west_rsp_hdr      (west_rsp_hdr),
    .west_rsp_crd      (west_rsp_crd),
    .west_rdata_valid  (west_rdata_valid),
    .west_rdata_data   (west_rdata_data),
    .west_rdata_crd    (west_rdata_crd),
    .loc_valid         (loc_valid),
    .loc_hdr           (loc_hdr),
    .loc_data          (loc_data),
    .loc_ready         (loc_ready),
    .fill_valid        (fill_valid),
    .fill_buf          (fill_buf),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .bad_rsp           (bad_rsp),
    .writeback_done    (writeback_done)
  );

endmodule
