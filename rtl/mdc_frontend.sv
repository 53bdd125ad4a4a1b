// ============================================================================
// mdc_frontend.sv : request side of the top
// ============================================================================

module mdc_frontend
  import mdc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // west request channels
  input  logic                                west_req_valid,
  input  logic [REQ_HDR_BITS-1:0]             west_req_hdr,
  output logic                                west_req_crd,
  input  logic                                west_wdata_valid,
  input  logic [BEAT_BITS-1:0]                west_wdata_data,
  output logic                                west_wdata_crd,

  // write-data queue head
  output logic                                wdq_valid,
  output logic [BEAT_BITS-1:0]                wdq_data,
  output logic [3:0]                          wdq_count,
  input  logic                                wdq_pop,

  // host writes in acceptance order
  output logic                                wrq_push,
  output logic [HOST_TAG_BITS-1:0]            wrq_tag,
  output logic [ADDR_BITS-1:0]                wrq_addr,
  output logic                                wrq_drop,
  input  logic                                wrq_ready,

  // read headers, one queue per slice
  output logic [SLICES-1:0]                   rdq_push,
  output logic [HOST_TAG_BITS-1:0]            rdq_tag,
  output logic [ADDR_BITS-1:0]                rdq_addr,
  input  logic [SLICES-1:0]                   rdq_ready,

  // lookup bus
  output logic [SLICES-1:0]                   lkp_valid,
  output logic [ENTRY_BITS-1:0]               lkp_entry,
  output logic [SET_BITS-1:0]                 lkp_set,
  output logic [TAG_BITS-1:0]                 lkp_tag,
  output logic [1:0]                          lkp_word,
  output logic [5:0]                          lkp_field,
  output logic                                lkp_read,
  output logic                                lkp_update,
  output logic [1:0]                          lkp_value,
  output logic                                lkp_replay,
  output logic                                lkp_retry,
  output logic                                lkp_bypass,
  output logic                                lkp_release,
  output logic [1:0]                          lkp_pend,
  input  logic [SLICES-1:0]                   lkp_crd,

  // slice results and events
  input  logic [SLICES-1:0]                   res_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   res_entry,
  input  logic [SLICES-1:0][1:0]              res_code,
  input  logic [SLICES-1:0][1:0]              res_pend,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICES-1:0]                   res_read,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLICES-1:0]                   inst_valid,
  input  logic [SLICES-1:0][1:0]              inst_pend,
  input  logic [SLICES-1:0]                   open_ok,
  input  logic [SLICES-1:0]                   slice_idle,
  input  logic [SLICES-1:0]                   slice_empty,
  input  logic [SLICES-1:0]                   flush_done,
  output logic                                flush_start,

  // local responses
  output logic                                loc_valid,
  output logic [RSP_HDR_BITS-1:0]             loc_hdr,
  output logic [63:0]                         loc_data,
  input  logic                                loc_ready,

  // configuration values and status
  output logic [ADDR_BITS-1:0]                meta_base,
  output logic                                sensor_enable,
  input  logic                                wb_idle,
  input  logic                                bad_rsp,
  input  logic [9:0]                          sensor_code,
  input  logic [15:0]                         sensor_count
);

  localparam int OUTSTANDING_LIMIT = 8;

  // ---------------------------------------------------------------- west input
  logic                    request_valid;
  logic [REQ_HDR_BITS-1:0] request_hdr;
  logic                    request_pop;
  logic                    request_load_pop;
  logic                    request_load_stay;
  logic [REQ_HDR_BITS-1:0] request_next;

  mdc_west_in u_west_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .west_req_valid   (west_req_valid),
    .west_req_hdr     (west_req_hdr),
    .west_req_crd     (west_req_crd),
    .west_wdata_valid (west_wdata_valid),
    .west_wdata_data  (west_wdata_data),
    .west_wdata_crd   (west_wdata_crd),
    .request_valid    (request_valid),
    .request_hdr      (request_hdr),
    .request_pop      (request_pop),
    .request_load_pop (request_load_pop),
    .request_load_stay(request_load_stay),
    .request_next     (request_next),
    .wdq_valid        (wdq_valid),
    .wdq_data         (wdq_data),
    .wdq_count        (wdq_count),
    .wdq_pop          (wdq_pop)
  );

  // ---------------------------------------------------------------- configuration and flush
  logic                     enable;
  logic                     config_valid;
  logic                     config_write;
  logic [7:0]               config_index;
  logic [63:0]              config_wdata;
  logic [HOST_TAG_BITS-1:0] config_tag;
  logic                     refuse_valid;
  logic                     refuse_read;
  logic [HOST_TAG_BITS-1:0] refuse_tag;
  logic                     loc_free;
  logic                     flush_request;
  logic                     flush_busy;
  logic                     flush_complete;
  logic                     quiet;
  logic                     stall_empty;
  logic                     write_enable;

  mdc_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_index   (config_index),
    .config_wdata   (config_wdata),
    .config_tag     (config_tag),
    .refuse_valid   (refuse_valid),
    .refuse_read    (refuse_read),
    .refuse_tag     (refuse_tag),
    .loc_free       (loc_free),
    .loc_valid      (loc_valid),
    .loc_hdr        (loc_hdr),
    .loc_data       (loc_data),
    .loc_ready      (loc_ready),
    .enable         (enable),
    .sensor_enable  (sensor_enable),
    .meta_base      (meta_base),
    .flush_request  (flush_request),
    .flush_busy     (flush_busy),
    .flush_complete (flush_complete),
    .slice_empty    (slice_empty),
    .bad_rsp        (bad_rsp),
    .sensor_code    (sensor_code),
    .sensor_count   (sensor_count)
  );

  mdc_flush u_flush (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_request  (flush_request),
    .stall_empty    (stall_empty),
    .stall_write    (write_enable),
    .slice_idle     (slice_idle),
    .flush_done     (flush_done),
    .wb_idle        (wb_idle),
    .quiet          (quiet),
    .flush_busy     (flush_busy),
    .flush_complete (flush_complete),
    .flush_start    (flush_start)
  );

  // ---------------------------------------------------------------- hazard table
  logic [SLICES-1:0]                 probe_select;
  logic [SLICES-1:0][LINE_BITS-1:0]  probe_line;
  logic                              probe_hit;
  logic [3:0]                        probe_slot;
  logic [SLICES-1:0]                 slice_unknown;
  logic                              fetch_valid;
  logic [ENTRY_BITS-1:0]             fetch_entry;
  logic                              fetch_grant;
  logic                              fetch_return;
  logic [LINE_BITS-1:0]              fetch_line;
  logic [SLICES-1:0][3:0]            outstanding_kept;
  logic [SLICES-1:0]                 retry_sent;
  logic [SLICES-1:0]                 result_valid;
  logic [SLICES-1:0][1:0]            result_code;
  logic [SLICES-1:0][1:0]            result_pend;
  logic [SLICES-1:0][ENTRY_BITS-1:0] result_entry;
  logic [SLICES-1:0]                 install_valid;
  logic [SLICES-1:0][1:0]            install_pend;
  logic                              park_valid;
  logic [3:0]                        park_slot;
  logic [ENTRY_BITS-1:0]             park_entry;
  logic [SLICES-1:0]                 held_link_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] held_link_entry;
  logic                              park_link_valid;
  logic [ENTRY_BITS-1:0]             park_link_entry;
  logic                              replay_ready;
  logic [ENTRY_BITS-1:0]             replay_entry;
  logic [3:0]                        replay_slot;
  logic                              replay_pop;
  logic                              replay_last;
  logic                              replay_wait;
  logic                              replay_release;
  logic [ENTRY_BITS-1:0]             follow_next;

  mdc_hazard u_hazard (
    .clk              (clk),
    .rst_n            (rst_n),
    .probe_select     (probe_select),
    .probe_line       (probe_line),
    .probe_hit        (probe_hit),
    .probe_slot       (probe_slot),
    .slice_unknown    (slice_unknown),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .fetch_grant      (fetch_grant),
    .fetch_return     (fetch_return),
    .fetch_line       (fetch_line),
    .outstanding_kept (outstanding_kept),
    .retry_sent       (retry_sent),
    .result_valid     (result_valid),
    .result_code      (result_code),
    .result_pend      (result_pend),
    .result_entry     (result_entry),
    .install_valid    (install_valid),
    .install_pend     (install_pend),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .park_entry       (park_entry),
    .held_link_valid  (held_link_valid),
    .held_link_entry  (held_link_entry),
    .park_link_valid  (park_link_valid),
    .park_link_entry  (park_link_entry),
    .replay_ready     (replay_ready),
    .replay_entry     (replay_entry),
    .replay_slot      (replay_slot),
    .replay_pop       (replay_pop),
    .replay_next      (follow_next),
    .replay_last      (replay_last),
    .replay_wait      (replay_wait),
    .replay_release   (replay_release)
  );

  // ---------------------------------------------------------------- stall buffer
  logic                              alloc_ready;
  logic [ENTRY_BITS-1:0]             alloc_entry;
  logic [SLICES-1:0]                 free_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS-1:0]             write_entry;
  logic [127:0]                      write_data;
  logic                              read_enable;
  logic [ENTRY_BITS-1:0]             read_entry;
  logic [127:0]                      read_data;
  logic [1:0]                        link_valid;
  logic [1:0][ENTRY_BITS-1:0]        link_entry;
  logic [1:0][ENTRY_BITS-1:0]        link_next;
  logic [ENTRY_BITS-1:0]             follow_entry;

  mdc_stall_buffer #(
    .LINK_PORTS (2),
    .DATA_BITS  (128)
  ) u_stall_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc_ready  (alloc_ready),
    .alloc_entry  (alloc_entry),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .empty        (stall_empty),
    .write_enable (write_enable),
    .write_entry  (write_entry),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_entry   (read_entry),
    .read_data    (read_data),
    .link_valid   (link_valid),
    .link_entry   (link_entry),
    .link_next    (link_next),
    .follow_entry (follow_entry),
    .follow_next  (follow_next)
  );

  // ---------------------------------------------------------------- dispatch
  mdc_dispatch #(
    .OUTSTANDING_LIMIT (OUTSTANDING_LIMIT)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .request_valid    (request_valid),
    .request_hdr      (request_hdr),
    .request_pop      (request_pop),
    .request_load_pop (request_load_pop),
    .request_load_stay(request_load_stay),
    .request_next     (request_next),
    .enable           (enable),
    .meta_base        (meta_base),
    .flush_busy       (flush_busy),
    .quiet            (quiet),
    .config_valid     (config_valid),
    .config_write     (config_write),
    .config_index     (config_index),
    .config_wdata     (config_wdata),
    .config_tag       (config_tag),
    .refuse_valid     (refuse_valid),
    .refuse_read      (refuse_read),
    .refuse_tag       (refuse_tag),
    .loc_free         (loc_free),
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
    .inst_valid       (inst_valid),
    .inst_pend        (inst_pend),
    .open_ok          (open_ok),
    .probe_select     (probe_select),
    .probe_line       (probe_line),
    .probe_hit        (probe_hit),
    .probe_slot       (probe_slot),
    .slice_unknown    (slice_unknown),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .fetch_grant      (fetch_grant),
    .fetch_return     (fetch_return),
    .fetch_line       (fetch_line),
    .outstanding_kept (outstanding_kept),
    .retry_sent       (retry_sent),
    .result_valid     (result_valid),
    .result_code      (result_code),
    .result_pend      (result_pend),
    .result_entry     (result_entry),
    .install_valid    (install_valid),
    .install_pend     (install_pend),
    .park_valid       (park_valid),
    .park_slot        (park_slot),
    .park_entry       (park_entry),
    .held_link_valid  (held_link_valid),
    .held_link_entry  (held_link_entry),
    .park_link_valid  (park_link_valid),
    .park_link_entry  (park_link_entry),
    .replay_ready     (replay_ready),
    .replay_entry     (replay_entry),
    .replay_slot      (replay_slot),
    .replay_pop       (replay_pop),
    .replay_last      (replay_last),
    .replay_wait      (replay_wait),
    .replay_release   (replay_release),
    .alloc_ready      (alloc_ready),
    .alloc_entry      (alloc_entry),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .write_enable     (write_enable),
    .write_entry      (write_entry),
    .write_data       (write_data),
    .read_enable      (read_enable),
    .read_entry       (read_entry),
    .read_data        (read_data),
    .link_valid       (link_valid),
    .link_entry       (link_entry),
    .link_next        (link_next),
    .follow_entry     (follow_entry),
    .follow_next      (follow_next)
  );

endmodule
