// ============================================================================
// mdc_release.sv : per-slice read queues released on a hit
// ============================================================================

module mdc_release
  import mdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // read headers from dispatch
  input  logic [SLICES-1:0]                     rdq_push,
  input  logic [HOST_TAG_BITS-1:0]              rdq_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]                  rdq_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICES-1:0]                     rdq_ready,

  // slice results
  input  logic [SLICES-1:0]                     res_valid,
  input  logic [SLICES-1:0][1:0]                res_code,
  input  logic [SLICES-1:0][1:0]                res_value,
  input  logic [SLICES-1:0]                     res_read,

  // ready heads toward the east arbiter
  output logic [SLICES-1:0]                     read_request,
  output logic [SLICES-1:0][HOST_TAG_BITS-1:0]  read_tag,
  output logic [SLICES-1:0][ADDR_BITS-1:0]      read_addr,
  output logic [SLICES-1:0][1:0]                read_value,
  input  logic [SLICES-1:0]                     read_grant
);

  localparam int DEPTH        = 4;
  localparam int INDEX_BITS   = 2;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int STORED_BITS  = ADDR_BITS - 4;
  localparam int PAYLOAD_BITS = HOST_TAG_BITS + STORED_BITS;

  // ---------------------------------------------------------------- result capture
  logic [SLICES-1:0]      result_valid;
  logic [SLICES-1:0][1:0] result_code;
  logic [SLICES-1:0][1:0] result_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid & res_read;
    end
  end

  always_ff @(posedge clk) begin
    result_code  <= res_code;
    result_value <= res_value;
  end

  // ---------------------------------------------------------------- queues
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [POINTER_BITS-1:0]             head;
    logic [POINTER_BITS-1:0]             resolve;
    logic [POINTER_BITS-1:0]             tail;
    logic [POINTER_BITS-1:0]             resolve_next;
    logic [POINTER_BITS-1:0]             tail_next;
    logic [POINTER_BITS-1:0]             following;
    logic [DEPTH-1:0]                    hit;
    logic [DEPTH-1:0][1:0]               value;
    logic [DEPTH-1:0][PAYLOAD_BITS-1:0]  payload;
    logic [PAYLOAD_BITS-1:0]             head_payload;
    logic                                head_ready;
    logic                                head_dropped;
    logic                                head_pending;
    logic                                resolve_now;
    logic                                resolve_hit;
    logic                                drop;
    logic                                pop;
    logic [2:0]                          stay_flags;
    logic [2:0]                          move_flags;

    // A result that finds no unresolved entry belongs to no dispatched read
    // and is ignored.
    assign resolve_now = result_valid[s] && resolve != tail;
    assign resolve_hit = result_code[s] == RES_HIT;

    // Head release with result bypass
    assign read_request[s] = head_ready || (head_pending && result_valid[s] && resolve_hit);
    assign read_value[s]   = head_ready ? value[head[INDEX_BITS-1:0]] : result_value[s];
    assign head_payload    = payload[head[INDEX_BITS-1:0]];
    assign read_tag[s]     = head_payload[PAYLOAD_BITS-1 -: HOST_TAG_BITS];
    assign read_addr[s]    = {2'b00, head_payload[STORED_BITS-1:8], 2'(s), head_payload[7:0]};

    assign drop = head_dropped || (head_pending && result_valid[s] && !resolve_hit);
    assign pop  = read_grant[s] || drop;

    // Head flags for the next cycle, worked out for both outcomes of the
    // grant so that the grant only selects between them.
    assign resolve_next = resolve + POINTER_BITS'(resolve_now);
    assign tail_next    = tail + POINTER_BITS'(rdq_push[s]);
    assign following    = head + POINTER_BITS'(1);

    function automatic logic [2:0] head_flags(input logic [POINTER_BITS-1:0] position);
      logic resolved;
      logic entry_hit;
      resolved  = position != resolve_next;
      entry_hit = (resolve_now && position[INDEX_BITS-1:0] == resolve[INDEX_BITS-1:0]) ?
                  resolve_hit : hit[position[INDEX_BITS-1:0]];
      return {resolved && entry_hit, resolved && !entry_hit, !resolved && position != tail_next};
    endfunction

    always_comb stay_flags = head_flags(head);
    always_comb move_flags = head_flags(following);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head         <= '0;
        resolve      <= '0;
        tail         <= '0;
        head_ready   <= 1'b0;
        head_dropped <= 1'b0;
        head_pending <= 1'b0;
        rdq_ready[s] <= 1'b0;
      end else begin
        head    <= pop ? following : head;
        resolve <= resolve_next;
        tail    <= tail_next;
        {head_ready, head_dropped, head_pending} <= pop ? move_flags : stay_flags;
        // A pop in this cycle is left out, which keeps the grant off this
        // path. Dispatch registers its push, so one more push can be on its
        // way when ready is sampled, and ready keeps room for two.
        rdq_ready[s] <= tail_next - head < POINTER_BITS'(DEPTH - 1);
      end
    end

    always_ff @(posedge clk) begin
      if (resolve_now) begin
        hit[resolve[INDEX_BITS-1:0]]   <= resolve_hit;
        value[resolve[INDEX_BITS-1:0]] <= result_value[s];
      end
    end

    // Entry payload
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic                    write;
      logic                    gated_clk;
      logic [PAYLOAD_BITS-1:0] data;

      assign write = rdq_push[s] && tail[INDEX_BITS-1:0] == INDEX_BITS'(e);

      mdc_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      // A[51:50] of a read that reaches a slice is zero, and A[15:14] names
      // the slice, so neither is stored.
      always_ff @(posedge gated_clk) begin
        data <= {rdq_tag, rdq_addr[ADDR_BITS-3:10], rdq_addr[7:0]};
      end

      assign payload[e] = data;
    end
  end

endmodule
