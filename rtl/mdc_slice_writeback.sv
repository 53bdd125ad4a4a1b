// ============================================================================
// mdc_slice_writeback.sv : writeback buffers and beat output
// ============================================================================

module mdc_slice_writeback
  import mdc_pkg::*;
#(
  parameter int LINE_BUFFERS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // victim capture
  input  logic                                   capture,
  input  logic [1:0]                             capture_buf,
  input  logic [1:0]                             capture_way,
  input  logic [SET_BITS-1:0]                    capture_set,
  input  logic [WAYS-1:0][TAG_BITS-1:0]          tag_data,
  input  logic [WAYS-1:0][WORD_BITS-1:0]         read_data,

  output logic [LINE_BUFFERS-1:0]                busy,
  output logic [LINE_BUFFERS-1:0][LINE_BITS-1:0] line,
  output logic                                   free,
  output logic [1:0]                             free_index,

  // writeback accepted by the top
  input  logic                                   accept,
  input  logic [1:0]                             accept_buf,

  // beats
  input  logic                                   wb_pull,
  output logic                                   wb_valid,
  output logic [BEAT_BITS-1:0]                   wb_data,
  output logic                                   idle
);

  // Buffers keep the words in data macro order, word w of the line in slot
  // (w + way) mod 4, and the beat multiplexer undoes the rotation.
  logic [LINE_BUFFERS-1:0][WAYS-1:0][WORD_BITS-1:0] buffer_data;
  logic [LINE_BUFFERS-1:0][1:0]                     buffer_way;
  logic [LINE_BUFFERS-1:0]                          buffer_clock;

  localparam int ORDER_BITS = (LINE_BUFFERS > 1) ? $clog2(LINE_BUFFERS) : 1;

  logic [1:0]                                       order [2**ORDER_BITS];
  logic [ORDER_BITS-1:0]                            order_read;
  logic [ORDER_BITS-1:0]                            order_write;
  logic [1:0]                                       order_count;
  logic [1:0]                                       head;

  logic                                             pulled;
  logic                                             beat;
  logic                                             load;
  logic                                             next_beat;
  logic [BEAT_BITS-1:0]                             beat_data;
  logic                                             output_clock;
  logic [WAYS-1:0][WORD_BITS-1:0]                   head_data;
  logic [1:0]                                       head_way;

  // ---------------------------------------------------------------- capture
  for (genvar j = 0; j < LINE_BUFFERS; j++) begin : g_buffer
    mdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && capture_buf == 2'(j)),
      .test_mode (test_mode),
      .gated_clk (buffer_clock[j])
    );

    logic [WAYS-1:0][WORD_BITS-1:0] data;
    logic [1:0]                     way;
    logic [LINE_BITS-1:0]           address;

    always_ff @(posedge buffer_clock[j]) begin
      data    <= read_data;
      way     <= capture_way;
      address <= {tag_data[capture_way], capture_set};
    end

    assign buffer_data[j] = data;
    assign buffer_way[j]  = way;
    assign line[j]        = address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[j] <= 1'b0;
      end else if (capture && capture_buf == 2'(j)) begin
        busy[j] <= 1'b1;
      end else if (pulled && beat && head == 2'(j)) begin
        busy[j] <= 1'b0;
      end
    end
  end

  always_comb begin
    free       = !(&busy);
    free_index = '0;
    for (int j = LINE_BUFFERS - 1; j >= 0; j--) begin
      if (!busy[j]) begin
        free_index = 2'(j);
      end
    end
  end

  // ---------------------------------------------------------------- accepted order
  assign head = order[order_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (accept) begin
        order_write <= (order_write == ORDER_BITS'(LINE_BUFFERS - 1)) ? '0 : order_write + 1'b1;
      end
      if (pulled && beat) begin
        order_read <= (order_read == ORDER_BITS'(LINE_BUFFERS - 1)) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + 2'(accept) - 2'(pulled && beat);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      order[order_write] <= accept_buf;
    end
  end

  // ---------------------------------------------------------------- beat output
  // The pull is registered at the pin, so the beat shown in the cycle after a pull is
  // the one already taken, and the next beat appears one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulled <= 1'b0;
    end else begin
      pulled <= wb_pull && wb_valid;
    end
  end

  assign load      = (!wb_valid && order_count != 2'd0) || (pulled && !beat);
  assign next_beat = wb_valid;

  assign head_data = buffer_data[head];
  assign head_way  = buffer_way[head];

  // line word (2 * beat + half + way) mod 4
  logic [1:0][1:0] word_index;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      word_index[h] = {next_beat, 1'b0} + 2'(h) + head_way;
      beat_data[h * WORD_BITS +: WORD_BITS] = head_data[word_index[h]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      beat     <= 1'b0;
    end else if (load) begin
      wb_valid <= 1'b1;
      beat     <= next_beat;
    end else if (pulled) begin
      wb_valid <= 1'b0;
      beat     <= 1'b0;
    end
  end

  mdc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    wb_data <= beat_data;
  end

  assign idle = !(|busy) && !wb_valid;

endmodule
