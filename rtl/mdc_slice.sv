// ============================================================================
// mdc_slice.sv : cache slice of 256 metadata lines, four ways
// ============================================================================

module mdc_slice
  import mdc_pkg::*;
#(
  parameter int LINE_BUFFERS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // lookup
  input  logic                  lkp_valid,
  input  logic [ENTRY_BITS-1:0] lkp_entry,
  input  logic [SET_BITS-1:0]   lkp_set,
  input  logic [TAG_BITS-1:0]   lkp_tag,
  input  logic [1:0]            lkp_word,
  input  logic [5:0]            lkp_field,
  input  logic                  lkp_read,
  input  logic                  lkp_update,
  input  logic [1:0]            lkp_value,
  input  logic                  lkp_replay,
  input  logic                  lkp_retry,
  input  logic                  lkp_bypass,
  input  logic                  lkp_release,
  input  logic [1:0]            lkp_pend,
  output logic                  lkp_crd,

  // result
  output logic                  res_valid,
  output logic [ENTRY_BITS-1:0] res_entry,
  output logic [1:0]            res_code,
  output logic [1:0]            res_value,
  output logic [1:0]            res_pend,
  output logic                  res_read,

  // pending lines
  output logic                  inst_valid,
  output logic [1:0]            inst_pend,
  output logic                  open_ok,

  // fills and writebacks toward east
  output logic                  fwb_valid,
  output logic                  fwb_write,
  output logic [1:0]            fwb_buf,
  output logic [LINE_BITS-1:0]  fwb_line,
  input  logic                  fwb_pop,
  output logic                  wb_valid,
  output logic [BEAT_BITS-1:0]  wb_data,
  input  logic                  wb_pull,

  // fill beats
  input  logic                  fill_valid,
  input  logic [1:0]            fill_buf,
  input  logic                  fill_beat,
  input  logic [BEAT_BITS-1:0]  fill_data,

  // flush and status
  input  logic                  flush_start,
  output logic                  flush_done,
  output logic                  empty,
  output logic                  idle
);

  // ---------------------------------------------------------------- nets
  logic                                    slice_rst_n;
  logic                                    head_valid;
  logic [ENTRY_BITS-1:0]                   head_entry;
  logic [SET_BITS-1:0]                     head_set;
  logic [TAG_BITS-1:0]                     head_tag;
  logic [1:0]                              head_word;
  logic [5:0]                              head_field;
  logic                                    head_read;
  logic                                    head_update;
  logic [1:0]                              head_value;
  logic                                    head_replay;
  logic                                    head_retry;
  logic                                    head_bypass;
  logic                                    head_release;
  logic [1:0]                              head_pend;
  logic                                    input_empty;
  logic                                    issue;
  logic                                    issue_read;
  logic                                    hold;

  logic                                    s5_valid;
  logic [SET_BITS-1:0]                     s5_set;
  logic [1:0]                              s5_word;
  logic [5:0]                              s5_field;
  logic [1:0]                              s5_value;
  logic [WAYS-1:0]                         macro_hit;
  logic                                    write_word;
  logic [1:0]                              old_value;
  logic                                    s6_write;
  logic [SET_BITS-1:0]                     s6_set;
  logic [1:0]                              s6_word;
  logic [WAYS-1:0]                         s6_macro;
  logic [WORD_BITS-1:0]                    s6_data;

  logic [WAYS-1:0][TAG_BITS-1:0]           tag_data;
  logic [WAYS-1:0][WORD_BITS-1:0]          read_data;

  logic [WAYS-1:0]                         lookup_valid;
  logic [SET_BITS-1:0]                     maintenance_set;
  logic [WAYS-1:0]                         maintenance_valid;
  logic [WAYS-1:0]                         maintenance_dirty;
  logic [2:0]                              maintenance_lru;
  logic                                    touch;
  logic [1:0]                              touch_way;
  logic                                    touch_dirty;
  logic                                    touch_pending;

  logic                                    allocate;
  logic [LINE_BITS-1:0]                    allocate_line;
  logic                                    release_valid;
  logic                                    pend_free;
  logic [1:0]                              pend_index;
  logic [PENDING_LINES-1:0]                pending_valid;
  logic [PENDING_LINES-1:0]                pending_installed;
  logic [PENDING_LINES-1:0][LINE_BITS-1:0] pending_line;
  logic [PENDING_LINES-1:0][1:0]           pending_way;

  logic                                    buffer_free;
  logic [1:0]                              buffer_index;
  logic [LINE_BUFFERS-1:0]                 buffer_busy;
  logic [LINE_BUFFERS-1:0][LINE_BITS-1:0]  buffer_line;
  logic                                    install_hold;
  logic [SET_BITS-1:0]                     install_set;
  logic                                    install_read;
  logic                                    install_write;
  logic [1:0]                              install_way;
  logic [TAG_BITS-1:0]                     install_tag;
  logic [WAYS-1:0][WORD_BITS-1:0]          install_words;
  logic                                    install_capture;
  logic [1:0]                              install_buf;
  logic                                    install;
  logic [1:0]                              install_pend;

  logic                                    flush_busy;
  logic [SET_BITS-1:0]                     walk_set;
  logic [1:0]                              walk_way;
  logic                                    flush_read;
  logic                                    flush_capture;
  logic [1:0]                              flush_buf;
  logic                                    invalidate_all;

  logic                                    line_read;
  logic [SET_BITS-1:0]                     line_set;
  logic [1:0]                              line_way;
  logic                                    capture;
  logic [1:0]                              capture_buf;

  logic [LINE_BUFFERS-1:0]                 writeback_busy;
  logic [LINE_BUFFERS-1:0][LINE_BITS-1:0]  writeback_line;
  logic                                    writeback_free;
  logic [1:0]                              writeback_index;
  logic                                    writeback_idle;
  logic                                    accept;
  logic [1:0]                              accept_buf;
  logic                                    queue_empty;

  // ---------------------------------------------------------------- reset pin register
  // The slice leaves reset one cycle after the top. No lookup can arrive in that cycle,
  // since the host gets its first credit 16 cycles after the reset ends.
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------- input queue
  mdc_slice_input u_input (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .lkp_valid    (lkp_valid),
    .lkp_entry    (lkp_entry),
    .lkp_set      (lkp_set),
    .lkp_tag      (lkp_tag),
    .lkp_word     (lkp_word),
    .lkp_field    (lkp_field),
    .lkp_read     (lkp_read),
    .lkp_update   (lkp_update),
    .lkp_value    (lkp_value),
    .lkp_replay   (lkp_replay),
    .lkp_retry    (lkp_retry),
    .lkp_bypass   (lkp_bypass),
    .lkp_release  (lkp_release),
    .lkp_pend     (lkp_pend),
    .lkp_crd      (lkp_crd),
    .issue        (issue),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_set     (head_set),
    .head_tag     (head_tag),
    .head_word    (head_word),
    .head_field   (head_field),
    .head_read    (head_read),
    .head_update  (head_update),
    .head_value   (head_value),
    .head_replay  (head_replay),
    .head_retry   (head_retry),
    .head_bypass  (head_bypass),
    .head_release (head_release),
    .head_pend    (head_pend),
    .empty        (input_empty)
  );

  // ---------------------------------------------------------------- lookup
  assign hold = install_hold || flush_busy;

  mdc_slice_lookup u_lookup (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .head_set          (head_set),
    .head_tag          (head_tag),
    .head_word         (head_word),
    .head_field        (head_field),
    .head_read         (head_read),
    .head_update       (head_update),
    .head_value        (head_value),
    .head_replay       (head_replay),
    .head_retry        (head_retry),
    .head_bypass       (head_bypass),
    .head_release      (head_release),
    .issue             (issue),
    .issue_read        (issue_read),
    .hold              (hold),
    .s6_write          (s6_write),
    .s6_set            (s6_set),
    .s6_word           (s6_word),
    .set_valid         (lookup_valid),
    .pending_valid     (pending_valid),
    .pending_installed (pending_installed),
    .pending_line      (pending_line),
    .release_valid     (release_valid),
    .tag_data          (tag_data),
    .s5_valid          (s5_valid),
    .s5_set            (s5_set),
    .s5_word           (s5_word),
    .s5_field          (s5_field),
    .s5_value          (s5_value),
    .macro_hit         (macro_hit),
    .write_word        (write_word),
    .old_value         (old_value),
    .buffer_free       (buffer_free),
    .pend_free         (pend_free),
    .pend_index        (pend_index),
    .allocate          (allocate),
    .allocate_line     (allocate_line),
    .touch             (touch),
    .touch_way         (touch_way),
    .touch_dirty       (touch_dirty),
    .res_valid         (res_valid),
    .res_entry         (res_entry),
    .res_code          (res_code),
    .res_value         (res_value),
    .res_pend          (res_pend),
    .res_read          (res_read)
  );

  // ---------------------------------------------------------------- update
  mdc_slice_update u_update (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .head_set   (head_set),
    .head_word  (head_word),
    .s5_valid   (s5_valid),
    .s5_set     (s5_set),
    .s5_word    (s5_word),
    .s5_field   (s5_field),
    .s5_value   (s5_value),
    .macro_hit  (macro_hit),
    .write_word (write_word),
    .read_data  (read_data),
    .old_value  (old_value),
    .s6_write   (s6_write),
    .s6_set     (s6_set),
    .s6_word    (s6_word),
    .s6_macro   (s6_macro),
    .s6_data    (s6_data)
  );

  // ---------------------------------------------------------------- macros
  // An install and the flush walk never run together, since a flush starts only
  // with no pending line and so no open fill.
  assign line_read   = install_read || flush_read;
  assign line_set    = flush_busy ? walk_set : install_set;
  assign line_way    = flush_busy ? walk_way : install_way;
  assign capture     = install_capture || flush_capture;
  assign capture_buf = flush_busy ? flush_buf : install_buf;

  mdc_slice_array u_array (
    .clk         (clk),
    .lookup_read (issue_read),
    .lookup_set  (head_set),
    .lookup_word (head_word),
    .s6_write    (s6_write),
    .s6_set      (s6_set),
    .s6_word     (s6_word),
    .s6_macro    (s6_macro),
    .s6_data     (s6_data),
    .line_read   (line_read),
    .line_write  (install_write),
    .line_set    (line_set),
    .line_way    (line_way),
    .line_tag    (install_tag),
    .line_words  (install_words),
    .tag_data    (tag_data),
    .read_data   (read_data)
  );

  // ---------------------------------------------------------------- line state
  assign maintenance_set = flush_busy ? walk_set : install_set;

  mdc_slice_state u_state (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .lookup_set        (head_set),
    .lookup_valid      (lookup_valid),
    .maintenance_set   (maintenance_set),
    .maintenance_valid (maintenance_valid),
    .maintenance_dirty (maintenance_dirty),
    .maintenance_lru   (maintenance_lru),
    .touch             (touch),
    .touch_set         (s5_set),
    .touch_way         (touch_way),
    .touch_dirty       (touch_dirty),
    .install           (install),
    .install_set       (install_set),
    .install_way       (install_way),
    .invalidate_all    (invalidate_all),
    .touch_pending     (touch_pending),
    .empty             (empty)
  );

  // ---------------------------------------------------------------- pending lines
  mdc_slice_pending u_pending (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .allocate          (allocate),
    .allocate_line     (allocate_line),
    .free              (pend_free),
    .free_index        (pend_index),
    .install           (install),
    .install_pend      (install_pend),
    .install_way       (install_way),
    .release_valid     (release_valid),
    .release_pend      (head_pend),
    .pending_valid     (pending_valid),
    .pending_installed (pending_installed),
    .pending_line      (pending_line),
    .pending_way       (pending_way)
  );

  // ---------------------------------------------------------------- fill buffers and install
  mdc_slice_fill #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_fill (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .test_mode         (test_mode),
    .fill_valid        (fill_valid),
    .fill_buf          (fill_buf),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .allocate          (allocate),
    .allocate_pend     (pend_index),
    .free              (buffer_free),
    .free_index        (buffer_index),
    .busy              (buffer_busy),
    .buffer_line       (buffer_line),
    .pending_valid     (pending_valid),
    .pending_installed (pending_installed),
    .pending_line      (pending_line),
    .pending_way       (pending_way),
    .s5_valid          (s5_valid),
    .touch_pending     (touch_pending),
    .writeback_busy    (writeback_busy),
    .hold              (install_hold),
    .install_set       (install_set),
    .set_valid         (maintenance_valid),
    .set_dirty         (maintenance_dirty),
    .set_lru           (maintenance_lru),
    .array_read        (install_read),
    .array_write       (install_write),
    .install_way       (install_way),
    .install_tag       (install_tag),
    .install_words     (install_words),
    .capture           (install_capture),
    .install_buf       (install_buf),
    .install           (install),
    .install_pend      (install_pend),
    .inst_valid        (inst_valid),
    .inst_pend         (inst_pend)
  );

  // ---------------------------------------------------------------- writeback buffers
  mdc_slice_writeback #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_writeback (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .test_mode   (test_mode),
    .capture     (capture),
    .capture_buf (capture_buf),
    .capture_way (line_way),
    .capture_set (line_set),
    .tag_data    (tag_data),
    .read_data   (read_data),
    .busy        (writeback_busy),
    .line        (writeback_line),
    .free        (writeback_free),
    .free_index  (writeback_index),
    .accept      (accept),
    .accept_buf  (accept_buf),
    .wb_pull     (wb_pull),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .idle        (writeback_idle)
  );

  // ---------------------------------------------------------------- fill and writeback order
  mdc_slice_fwb_queue #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_fwb_queue (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .push_fill       (allocate),
    .fill_index      (buffer_index),
    .push_writeback  (capture),
    .writeback_index (capture_buf),
    .fill_line       (buffer_line),
    .writeback_line  (writeback_line),
    .fwb_pop         (fwb_pop),
    .fwb_valid       (fwb_valid),
    .fwb_write       (fwb_write),
    .fwb_buf         (fwb_buf),
    .fwb_line        (fwb_line),
    .accept          (accept),
    .accept_buf      (accept_buf),
    .empty           (queue_empty)
  );

  // ---------------------------------------------------------------- flush walk
  mdc_slice_flush u_flush (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .flush_start          (flush_start),
    .flush_done           (flush_done),
    .busy                 (flush_busy),
    .pipe_empty           (!s5_valid && !s6_write && !touch_pending),
    .walk_set             (walk_set),
    .walk_way             (walk_way),
    .set_valid            (maintenance_valid),
    .set_dirty            (maintenance_dirty),
    .writeback_free       (writeback_free),
    .writeback_free_index (writeback_index),
    .array_read           (flush_read),
    .capture              (flush_capture),
    .capture_buf          (flush_buf),
    .invalidate_all       (invalidate_all),
    .queue_empty          (queue_empty),
    .writeback_idle       (writeback_idle),
    .slice_empty          (empty)
  );

  // ---------------------------------------------------------------- status
  // A miss in S5 may take the last free buffer or line, so open_ok drops for that
  // cycle rather than show a free resource that is already gone.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      open_ok <= 1'b0;
      idle    <= 1'b0;
    end else begin
      open_ok <= buffer_free && pend_free && !allocate;
      idle    <= input_empty && !s5_valid && !s6_write && !touch_pending && !(|buffer_busy) && !(|pending_valid)
                 && queue_empty && !hold;
    end
  end

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
