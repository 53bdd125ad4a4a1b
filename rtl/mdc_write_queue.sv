// ============================================================================
// mdc_write_queue.sv : host write headers in acceptance order
// ============================================================================

module mdc_write_queue
  import mdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // write headers from dispatch
  input  logic                     wrq_push,
  input  logic [HOST_TAG_BITS-1:0] wrq_tag,
  input  logic [ADDR_BITS-1:0]     wrq_addr,
  input  logic                     wrq_drop,
  output logic                     wrq_ready,

  // beats held at the west
  input  logic [3:0]               wdq_count,
  input  logic                     wdq_pop,

  // head toward the east arbiter
  output logic                     write_valid,
  output logic [HOST_TAG_BITS-1:0] write_tag,
  output logic [ADDR_BITS-1:0]     write_addr,
  output logic                     write_drop,
  input  logic                     write_pop
);

  localparam int DEPTH        = 4;
  localparam int POINTER_BITS = 3;
  localparam int PAYLOAD_BITS = 1 + HOST_TAG_BITS + ADDR_BITS;

  // ---------------------------------------------------------------- beat count
  // The west queue reports its beats from a register, and a pop shows in that
  // count a cycle later. Beats claimed by a granted head are held back until
  // then. A head leaves only once its own two beats are in the west queue, so
  // that its data can follow it east without a gap.
  logic [4:0] claimed;
  logic       beats_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= claimed + (write_pop ? 5'd2 : 5'd0) - 5'(wdq_pop);
    end
  end

  assign beats_ready = 5'(wdq_count) >= claimed + 5'd2;

  // ---------------------------------------------------------------- queue
  logic [POINTER_BITS-1:0]            head;
  logic [POINTER_BITS-1:0]            tail;
  logic [POINTER_BITS-1:0]            head_next;
  logic [POINTER_BITS-1:0]            tail_next;
  logic [POINTER_BITS-1:0]            occupancy_next;
  logic [DEPTH-1:0][PAYLOAD_BITS-1:0] payload;
  logic [PAYLOAD_BITS-1:0]            head_payload;

  // Dispatch registers its push, so a push can already be on its way when
  // wrq_ready is sampled. Ready therefore needs room for two entries.
  assign head_next      = head + POINTER_BITS'(write_pop);
  assign tail_next      = tail + POINTER_BITS'(wrq_push);
  assign occupancy_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      wrq_ready <= 1'b0;
    end else begin
      head      <= head_next;
      tail      <= tail_next;
      wrq_ready <= occupancy_next < POINTER_BITS'(DEPTH - 1);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                    write;
    logic                    gated_clk;
    logic [PAYLOAD_BITS-1:0] data;

    assign write = wrq_push && tail[1:0] == 2'(e);

    mdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= {wrq_drop, wrq_tag, wrq_addr};
    end

    assign payload[e] = data;
  end

  // ---------------------------------------------------------------- head
  // The drop flag of the next head is registered, with a bypass for an entry
  // written as it becomes the head, because the flag gates the east grant.
  logic head_drop;
  logic [PAYLOAD_BITS-1:0] next_payload;

  assign next_payload = payload[head_next[1:0]];

  always_ff @(posedge clk) begin
    if (wrq_push && tail[1:0] == head_next[1:0]) begin
      head_drop <= wrq_drop;
    end else begin
      head_drop <= next_payload[PAYLOAD_BITS-1];
    end
  end

  assign head_payload = payload[head[1:0]];
  assign write_valid  = head != tail && beats_ready;
  assign write_drop   = head_drop;
  assign write_tag    = head_payload[ADDR_BITS +: HOST_TAG_BITS];
  assign write_addr   = head_payload[ADDR_BITS-1:0];

endmodule
