// ============================================================================
// mdc_east_arb.sv : east request arbiter, east credits, fill addresses
// ============================================================================

module mdc_east_arb
  import mdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // east request credits
  input  logic                                  east_req_crd,

  // configuration
  input  logic [ADDR_BITS-1:0]                  meta_base,

  // host writes
  input  logic                                  write_valid,
  input  logic [HOST_TAG_BITS-1:0]              write_tag,
  input  logic [ADDR_BITS-1:0]                  write_addr,
  input  logic                                  write_drop,
  output logic                                  write_pop,

  // host reads
  input  logic [SLICES-1:0]                     read_request,
  input  logic [SLICES-1:0][HOST_TAG_BITS-1:0]  read_tag,
  input  logic [SLICES-1:0][ADDR_BITS-1:0]      read_addr,
  input  logic [SLICES-1:0][1:0]                read_value,
  output logic [SLICES-1:0]                     read_grant,

  // slice fill and writeback queues
  input  logic [SLICES-1:0]                     fwb_valid,
  input  logic [SLICES-1:0]                     fwb_write,
  input  logic [SLICES-1:0][1:0]                fwb_buf,
  input  logic [SLICES-1:0][LINE_BITS-1:0]      fwb_line,
  output logic [SLICES-1:0]                     fwb_pop,

  // outstanding table
  input  logic                                  free_valid,
  input  logic [ORT_BITS-1:0]                   free_index,
  output logic                                  alloc,
  output logic [1:0]                            alloc_kind,
  output logic [17:0]                           alloc_payload,

  // header and write-data order toward the east output
  output logic                                  send_valid,
  output logic                                  send_write,
  output logic [ADDR_BITS-1:0]                  send_addr,
  output logic [ORT_BITS-1:0]                   send_index,
  input  logic                                  order_ready,
  output logic                                  order_push,
  output logic                                  order_west,
  output logic [1:0]                            order_slice,
  output logic                                  order_discard,

  // writeback accounting
  input  logic                                  writeback_done,
  output logic                                  wb_idle
);

  localparam int REQUESTERS  = SLICES + 2;
  localparam int FWB         = SLICES + 1;
  localparam int POP_LATENCY = 3;

  // ---------------------------------------------------------------- east request credits
  // The count and its flag are formed for both outcomes of the grant, which
  // then only selects between them. Write data credits are spent by the
  // east output as its beats leave, so a write header needs none.
  logic       req_crd_in;
  logic [5:0] req_credits;
  logic [5:0] req_kept;
  logic [5:0] req_spent;
  logic       req_any;
  logic       req_ok;

  assign req_kept  = req_credits + 6'(req_crd_in);
  assign req_spent = req_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_crd_in  <= 1'b0;
      req_credits <= '0;
      req_any     <= 1'b0;
    end else begin
      req_crd_in  <= east_req_crd;
      req_credits <= send_valid ? req_spent : req_kept;
      req_any     <= send_valid ? req_spent != '0 : req_kept != '0;
    end
  end

  assign req_ok = req_any && free_valid;

  // ---------------------------------------------------------------- fill and writeback capture
  // The slice registers fwb_pop at its pin, so after a pop the old head stays
  // visible for POP_LATENCY cycles at this side and is masked.
  logic [SLICES-1:0]                capture_valid;
  logic [SLICES-1:0]                capture_write;
  logic [SLICES-1:0][1:0]           capture_buf;
  logic [SLICES-1:0][LINE_BITS-1:0] capture_line;
  logic [SLICES-1:0][1:0]           masked;
  logic [SLICES-1:0]                selectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= fwb_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_write <= fwb_write;
    capture_buf   <= fwb_buf;
    capture_line  <= fwb_line;
  end

  // ---------------------------------------------------------------- fill and writeback candidate
  logic                 candidate_valid;
  logic                 candidate_busy;
  logic                 candidate_write;
  logic [1:0]           candidate_slice;
  logic [1:0]           candidate_buf;
  logic [ADDR_BITS-1:0] candidate_addr;
  logic                 candidate_load;
  logic [SLICES-1:0]    candidate_last;
  logic [SLICES-1:0]    candidate_pick;
  logic [1:0]           pick_slice;
  logic                 candidate_taken;

  for (genvar s = 0; s < SLICES; s++) begin : g_select
    assign selectable[s] = capture_valid[s] && masked[s] == 2'd0 &&
                           !(candidate_busy && candidate_slice == 2'(s));
  end

  always_comb begin
    logic [SLICES-1:0] upper;
    logic [SLICES-1:0] choice;
    upper = '0;
    for (int i = 1; i < SLICES; i++) begin
      upper[i] = upper[i-1] | candidate_last[i-1];
    end
    choice = selectable & upper;
    if (choice == '0) begin
      choice = selectable;
    end
    candidate_pick = choice & (~choice + 1'b1);
    pick_slice = '0;
    for (int i = 0; i < SLICES; i++) begin
      if (candidate_pick[i]) begin
        pick_slice = 2'(i);
      end
    end
  end

  assign candidate_load = (!candidate_busy || candidate_taken) && selectable != '0;

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_write <= capture_write[pick_slice];
      candidate_slice <= pick_slice;
      candidate_buf   <= capture_buf[pick_slice];
    end
  end

  // ---------------------------------------------------------------- metadata line address
  // META_BASE + A[49:14] * 64 is summed SEGMENT bits a cycle over four cycles,
  // since a 46-bit carry chain does not fit one cycle and fills and
  // writebacks can wait.
  localparam int SEGMENT  = 12;
  localparam int SUM_BITS = 4 * SEGMENT;

  logic [SUM_BITS-1:0] operand;
  logic [SUM_BITS-1:0] base;
  logic [SUM_BITS-1:0] sum;
  logic [1:0]          step;
  logic                adding;
  logic                carry;
  logic [SEGMENT:0]    partial;

  assign base    = SUM_BITS'(meta_base);
  assign partial = {1'b0, operand[SEGMENT-1:0]} + {1'b0, base[step*SEGMENT +: SEGMENT]} +
                   (SEGMENT+1)'(carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last  <= '0;
      adding          <= 1'b0;
      step            <= '0;
    end else begin
      if (candidate_load) begin
        candidate_last <= candidate_pick;
        adding         <= 1'b1;
        step           <= '0;
      end else if (adding) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          adding <= 1'b0;
        end
      end
      if (candidate_load) begin
        candidate_valid <= 1'b0;
      end else if (adding && step == 2'd3) begin
        candidate_valid <= 1'b1;
      end else if (candidate_taken) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // A candidate is loaded only while the adder is idle (adding and
  // candidate_valid are never set together), so the sum is enabled by adding
  // alone and stays off the grant's fanout. The operand is read only while
  // adding, so it follows the picked capture on every idle cycle and takes
  // the load condition and the grant off its enable too.
  always_ff @(posedge clk) begin
    if (adding) begin
      operand <= operand >> SEGMENT;
      carry   <= partial[SEGMENT];
    end else begin
      operand <= SUM_BITS'({capture_line[pick_slice], pick_slice});
      carry   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (adding) begin
      sum <= {partial[SEGMENT-1:0], sum[SUM_BITS-1:SEGMENT]};
    end
  end

  assign candidate_busy = candidate_valid || adding;
  assign candidate_addr = sum[ADDR_BITS-1:0];

  // ---------------------------------------------------------------- round robin
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] last_grant;

  assign eligible[0] = write_valid && order_ready && (write_drop || req_ok);
  for (genvar s = 0; s < SLICES; s++) begin : g_read
    assign eligible[1+s] = read_request[s] && req_ok;
  end
  assign eligible[FWB] = candidate_valid && req_ok && (!candidate_write || order_ready);

  always_comb begin
    logic [REQUESTERS-1:0] upper;
    logic [REQUESTERS-1:0] choice;
    upper = '0;
    for (int i = 1; i < REQUESTERS; i++) begin
      upper[i] = upper[i-1] | last_grant[i-1];
    end
    choice = eligible & upper;
    if (choice == '0) begin
      choice = eligible;
    end
    grant = choice & (~choice + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // ---------------------------------------------------------------- grant outputs
  assign write_pop       = grant[0];
  assign read_grant      = grant[SLICES:1];
  assign candidate_taken = grant[FWB];

  assign send_valid  = grant != '0 && !(grant[0] && write_drop);
  assign send_write  = grant[0] || (grant[FWB] && candidate_write);
  assign send_index  = free_index;

  always_comb begin
    send_addr     = grant[0] ? write_addr : '0;
    alloc_kind    = KIND_READ;
    alloc_payload = {2'b00, write_tag};
    if (grant[0]) begin
      alloc_kind = KIND_WRITE;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (grant[1+s]) begin
        send_addr     = send_addr | read_addr[s];
        alloc_payload = {read_value[s], read_tag[s]};
      end
    end
    if (grant[FWB]) begin
      send_addr     = send_addr | candidate_addr;
      alloc_kind    = candidate_write ? KIND_WRITEBACK : KIND_FILL;
      alloc_payload = {14'b0, candidate_slice, candidate_buf};
    end
  end

  assign alloc = send_valid;

  assign order_push    = grant[0] || (grant[FWB] && candidate_write);
  assign order_west    = grant[0];
  assign order_slice   = candidate_slice;
  assign order_discard = grant[0] && write_drop;

  // ---------------------------------------------------------------- fill and writeback pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwb_pop <= '0;
      masked  <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        fwb_pop[s] <= candidate_taken && candidate_slice == 2'(s);
        if (candidate_taken && candidate_slice == 2'(s)) begin
          masked[s] <= 2'(POP_LATENCY);
        end else if (masked[s] != 2'd0) begin
          masked[s] <= masked[s] - 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- writeback accounting
  logic [ORT_BITS:0] writebacks;
  logic              writeback_sent;
  logic              writeback_seen;

  assign writeback_sent = grant[FWB] && candidate_write;
  assign writeback_seen = |(capture_valid & capture_write) ||
                          (candidate_busy && candidate_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writebacks <= '0;
      wb_idle    <= 1'b0;
    end else begin
      writebacks <= writebacks + (ORT_BITS+1)'(writeback_sent) - (ORT_BITS+1)'(writeback_done);
      wb_idle    <= writebacks == '0 && !writeback_seen && !writeback_sent;
    end
  end

endmodule
