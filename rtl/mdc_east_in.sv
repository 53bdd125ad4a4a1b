// ============================================================================
// mdc_east_in.sv : east response input registers, queues and credits
// ============================================================================

module mdc_east_in
  import mdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // east response channels
  input  logic                    east_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_HDR_BITS-1:0] east_rsp_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    east_rsp_crd,
  input  logic                    east_rdata_valid,
  input  logic [BEAT_BITS-1:0]    east_rdata_data,
  output logic                    east_rdata_crd,

  // heads toward the response path
  output logic                    header_valid,
  output logic [19:0]             header,
  output logic [ORT_BITS-1:0]     header_index,
  output logic [7:0]              header_index_low,
  output logic [15:0]             header_index_high,
  input  logic                    header_take,
  output logic                    beat_valid,
  output logic [BEAT_BITS-1:0]    beat_data,
  input  logic                    beat_take
);

  localparam int HEADER_DEPTH = 8;
  localparam int HEADER_BITS  = 20;
  localparam int BEAT_DEPTH   = 8;

  // ---------------------------------------------------------------- input registers
  // Beats skip the input register and are captured straight into the queue,
  // whose entries sit at the east edge.
  logic                    input_header_valid;
  logic [HEADER_BITS-1:0]  input_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_header_valid <= 1'b0;
    end else begin
      input_header_valid <= east_rsp_valid;
    end
  end

  // Status, tag and opcode only
  always_ff @(posedge clk) begin
    input_header <= {east_rsp_hdr[21:20], east_rsp_hdr[19:4], east_rsp_hdr[1:0]};
  end

  // ---------------------------------------------------------------- header queue
  // Entry 0 is always the oldest. With the queue empty the input register
  // feeds the response path directly. The table index of the head has a
  // register of its own (header_index below), so that the outstanding
  // table's 128:1 read starts at a register and not behind the empty-queue
  // mux.
  logic [HEADER_DEPTH-1:0][HEADER_BITS-1:0]  header_queue;
  logic [3:0]                                header_count;
  logic [3:0]                                count_taken;
  logic [3:0]                                count_kept;
  logic                                      header_empty;
  logic                                      header_push;
  logic                                      header_pop;
  logic [3:0]                                header_slot;

  assign header_valid = !header_empty || input_header_valid;
  assign header       = header_empty ? input_header : header_queue[0];
  assign header_pop   = header_take && !header_empty;
  assign header_push  = input_header_valid && !(header_take && header_empty);
  assign header_slot  = header_count - 4'(header_pop);

  // Count and empty flag for both outcomes of header_take, which is late
  assign count_taken = header_count + 4'(input_header_valid && !header_empty) - 4'(!header_empty);
  assign count_kept  = header_count + 4'(input_header_valid);

  logic                                      empty_next;
  logic [HEADER_BITS-1:0]                    input_next;
  logic [HEADER_BITS-1:0]                    head_next;

  assign empty_next = !rst_n || (header_take ? count_taken == '0 : count_kept == '0);
  assign input_next = {east_rsp_hdr[21:20], east_rsp_hdr[19:4], east_rsp_hdr[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      header_empty <= 1'b1;
    end else begin
      header_count <= header_take ? count_taken : count_kept;
      header_empty <= empty_next;
    end
  end

  // Entry 0 of the next cycle, by the same rule as the queue's update below
  always_comb begin
    if (header_push && header_slot == 4'd0) begin
      head_next = input_header;
    end else if (header_pop) begin
      head_next = header_queue[1];
    end else begin
      head_next = header_queue[0];
    end
  end

  // header_index always equals header[ORT_BITS+1:2]: it takes the next
  // cycle's head by the same select as header, one cycle earlier. Like the
  // input register and the queue, it has no reset; in reset it follows the
  // input register, as header does.
  logic [ORT_BITS-1:0] index_next;

  assign index_next = empty_next ? input_next[ORT_BITS+1:2] : head_next[ORT_BITS+1:2];

  always_ff @(posedge clk) begin
    header_index <= index_next;
  end

  // Index predecode
  // One-hot groups of the next index, loaded with header_index, so that the
  // table's read select is one AND per entry. They must always equal the
  // decode of header_index (proof east_in_index).
  logic [7:0]  low_next;
  logic [15:0] high_next;

  always_comb begin
    low_next                   = '0;
    high_next                  = '0;
    low_next[index_next[2:0]]  = 1'b1;
    high_next[index_next[6:3]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    header_index_low  <= low_next;
    header_index_high <= high_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADER_DEPTH; i++) begin
      if (header_push && header_slot == 4'(i)) begin
        header_queue[i] <= input_header;
      end else if (header_pop && i < HEADER_DEPTH - 1) begin
        header_queue[i] <= header_queue[i+1];
      end
    end
  end

  // ---------------------------------------------------------------- beat queue
  logic [BEAT_DEPTH-1:0][BEAT_BITS-1:0] beat_queue;
  logic [3:0]                           beat_head;
  logic [3:0]                           beat_tail;
  logic [BEAT_DEPTH-1:0]                beat_tail_select;
  logic [BEAT_DEPTH-1:0]                beat_select;

  assign beat_valid = beat_head != beat_tail;

  always_comb begin
    beat_select                 = '0;
    beat_select[beat_head[2:0]] = 1'b1;
    beat_data                   = '0;
    for (int e = 0; e < BEAT_DEPTH; e++) begin
      beat_data = beat_data | ({BEAT_BITS{beat_select[e]}} & beat_queue[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head <= '0;
      beat_tail <= '0;
    end else begin
      beat_head <= beat_head + 4'(beat_take);
      beat_tail <= beat_tail + 4'(east_rdata_valid);
    end
  end

  // One-hot tail
  // A copy of beat_tail[2:0] that rotates with it, so that each beat gate's
  // enable is one AND with the port and no decode. It must always equal the
  // decode of beat_tail after a reset (proof east_in_tail).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_tail_select <= BEAT_DEPTH'(1);
    end else if (east_rdata_valid) begin
      beat_tail_select <= {beat_tail_select[BEAT_DEPTH-2:0], beat_tail_select[BEAT_DEPTH-1]};
    end
  end

  for (genvar e = 0; e < BEAT_DEPTH; e++) begin : g_beat
    logic                 gated_clk;
    logic [BEAT_BITS-1:0] data;

    mdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (east_rdata_valid && beat_tail_select[e]),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= east_rdata_data;
    end

    assign beat_queue[e] = data;
  end

  // ---------------------------------------------------------------- credit return
  // Initial credits start CREDIT_DELAY cycles after reset, one a cycle, and
  // every freed entry adds one.
  logic [4:0] delay;
  logic       started;
  logic [4:0] header_owed;
  logic [4:0] beat_owed;

  logic [4:0] header_returned;
  logic [4:0] beat_returned;

  assign started         = delay >= 5'(CREDIT_DELAY - 1);
  assign header_returned = header_owed - 5'(started && header_owed != '0);
  assign beat_returned   = beat_owed - 5'(started && beat_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay          <= '0;
      header_owed    <= 5'(HEADER_DEPTH);
      beat_owed      <= 5'(BEAT_DEPTH);
      east_rsp_crd   <= 1'b0;
      east_rdata_crd <= 1'b0;
    end else begin
      if (!started) begin
        delay <= delay + 5'd1;
      end
      east_rsp_crd   <= started && header_owed != '0;
      east_rdata_crd <= started && beat_owed != '0;
      header_owed    <= header_take ? header_returned + 5'd1 : header_returned;
      beat_owed      <= beat_take ? beat_returned + 5'd1 : beat_returned;
    end
  end

endmodule
