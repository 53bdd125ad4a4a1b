// ============================================================================
// mdc_slice_fill.sv : fill buffers, install sequence and victim choice
// ============================================================================

module mdc_slice_fill
  import mdc_pkg::*;
#(
  parameter int LINE_BUFFERS = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_mode,

  // fill beats
  input  logic                                    fill_valid,
  input  logic [1:0]                              fill_buf,
  input  logic                                    fill_beat,
  input  logic [BEAT_BITS-1:0]                    fill_data,

  // miss
  input  logic                                    allocate,
  input  logic [1:0]                              allocate_pend,
  output logic                                    free,
  output logic [1:0]                              free_index,
  output logic [LINE_BUFFERS-1:0]                 busy,
  output logic [LINE_BUFFERS-1:0][LINE_BITS-1:0]  buffer_line,

  // pending lines
  input  logic [PENDING_LINES-1:0]                pending_valid,
  input  logic [PENDING_LINES-1:0]                pending_installed,
  input  logic [PENDING_LINES-1:0][LINE_BITS-1:0] pending_line,
  input  logic [PENDING_LINES-1:0][1:0]           pending_way,

  // pipeline and writeback buffers
  input  logic                                    s5_valid,
  input  logic                                    touch_pending,
  input  logic [LINE_BUFFERS-1:0]                 writeback_busy,
  output logic                                    hold,

  // state of the install set
  output logic [SET_BITS-1:0]                     install_set,
  input  logic [WAYS-1:0]                         set_valid,
  input  logic [WAYS-1:0]                         set_dirty,
  input  logic [2:0]                              set_lru,

  // macro access
  output logic                                    array_read,
  output logic                                    array_write,
  output logic [1:0]                              install_way,
  output logic [TAG_BITS-1:0]                     install_tag,
  output logic [WAYS-1:0][WORD_BITS-1:0]          install_words,

  // victim capture and install
  output logic                                    capture,
  output logic [1:0]                              install_buf,
  output logic                                    install,
  output logic [1:0]                              install_pend,
  output logic                                    inst_valid,
  output logic [1:0]                              inst_pend
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    READ,
    WRITE
  } install_state_t;

  logic                                  beat_valid;
  logic [1:0]                            beat_buf;
  logic                                  beat_index;
  logic [BEAT_BITS-1:0]                  beat_data;
  logic                                  beat_clock;

  logic [LINE_BUFFERS-1:0][1:0]          buffer_pend;
  logic [LINE_BUFFERS-1:0][1:0]          beat_done;
  logic [LINE_BUFFERS-1:0][1:0][BEAT_BITS-1:0] buffer_data;
  logic [LINE_BUFFERS-1:0][1:0]          buffer_clock;

  install_state_t                        state;
  logic                                  ready;
  logic [1:0]                            ready_index;
  logic                                  victim_dirty;
  logic [WAYS-1:0]                       pinned;
  logic [1:0]                            lru_way;
  logic [1:0]                            victim;
  logic                                  victim_found;
  logic [LINE_BITS-1:0]                  ready_line;
  logic [PENDING_LINES-1:0][SET_BITS-1:0] pending_set;

  // ---------------------------------------------------------------- beat pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_buf   <= fill_buf;
    beat_index <= fill_beat;
  end

  mdc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .test_mode (test_mode),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= fill_data;
  end

  // ---------------------------------------------------------------- buffers
  for (genvar f = 0; f < LINE_BUFFERS; f++) begin : g_buffer
    for (genvar b = 0; b < 2; b++) begin : g_beat
      mdc_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_valid && beat_buf == 2'(f) && beat_index == 1'(b)),
        .test_mode (test_mode),
        .gated_clk (buffer_clock[f][b])
      );

      logic [BEAT_BITS-1:0] data;

      always_ff @(posedge buffer_clock[f][b]) begin
        data <= beat_data;
      end

      assign buffer_data[f][b] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[f] <= 1'b0;
      end else if (allocate && free_index == 2'(f)) begin
        busy[f] <= 1'b1;
      end else if (install && install_buf == 2'(f)) begin
        busy[f] <= 1'b0;
      end
    end

    // A free buffer loads the pending line index of a possible miss in every cycle
    // and keeps its beat flags clear, so that only the busy bit waits for the tag compare.
    always_ff @(posedge clk) begin
      if (!rst_n || !busy[f]) begin
        beat_done[f] <= '0;
      end else if (beat_valid && beat_buf == 2'(f)) begin
        beat_done[f][beat_index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!busy[f]) begin
        buffer_pend[f] <= allocate_pend;
      end
    end

    assign buffer_line[f] = pending_line[buffer_pend[f]];
  end

  always_comb begin
    free       = !(&busy);
    free_index = '0;
    for (int f = LINE_BUFFERS - 1; f >= 0; f--) begin
      if (!busy[f]) begin
        free_index = 2'(f);
      end
    end
  end

  // ---------------------------------------------------------------- install choice
  // A line waits until its writeback buffer is free, so that the pipeline is never
  // stalled on a writeback that waits for east credits.
  always_comb begin
    ready       = 1'b0;
    ready_index = '0;
    for (int f = LINE_BUFFERS - 1; f >= 0; f--) begin
      if (busy[f] && &beat_done[f] && !writeback_busy[f]) begin
        ready       = 1'b1;
        ready_index = 2'(f);
      end
    end
  end

  // ---------------------------------------------------------------- victim
  for (genvar p = 0; p < PENDING_LINES; p++) begin : g_pending_set
    assign pending_set[p] = pending_line[p][SET_BITS-1:0];
  end

  assign lru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};

  always_comb begin
    pinned = '0;
    for (int p = 0; p < PENDING_LINES; p++) begin
      if (pending_valid[p] && pending_installed[p] && pending_set[p] == install_set) begin
        pinned[pending_way[p]] = 1'b1;
      end
    end

    victim_found = 1'b0;
    victim       = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (!set_valid[k]) begin
        victim_found = 1'b1;
        victim       = 2'(k);
      end
    end
    if (!victim_found) begin
      if (!pinned[lru_way]) begin
        victim = lru_way;
      end else begin
        for (int k = WAYS - 1; k >= 0; k--) begin
          if (!pinned[k]) begin
            victim = 2'(k);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- install sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ready) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!s5_valid && !touch_pending) begin
            state <= READ;
          end
        end
        READ: begin
          state <= WRITE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ready_line = buffer_line[ready_index];

  // The victim is chosen once the last hit has reached the dirty and pseudo-LRU
  // bits, and the victim read follows the last word write in S6. Every victim is
  // read, and its dirty bit, taken in the same cycle, decides the capture.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      install_buf  <= ready_index;
      install_pend <= buffer_pend[ready_index];
      install_set  <= ready_line[SET_BITS-1:0];
      install_tag  <= ready_line[LINE_BITS-1:SET_BITS];
    end
    if (state == DRAIN) begin
      install_way <= victim;
    end
    if (state == READ) begin
      victim_dirty <= set_valid[install_way] && set_dirty[install_way];
    end
  end

  assign hold        = state != IDLE;
  assign array_read  = state == READ;
  assign array_write = state == WRITE;
  assign capture     = state == WRITE && victim_dirty;
  assign install     = state == WRITE;

  // Beat 0 holds words 0 and 1 of the line, so a buffer is already in word order.
  assign install_words = buffer_data[install_buf];

  // ---------------------------------------------------------------- install event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
      inst_pend  <= '0;
    end else begin
      inst_valid <= install;
      if (install) begin
        inst_pend <= install_pend;
      end
    end
  end

endmodule
