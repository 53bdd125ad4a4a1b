// ============================================================================
// mdc_west_in.sv : west request and write-data queues with credits
// ============================================================================

module mdc_west_in
  import mdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // west request channels
  input  logic                    west_req_valid,
  input  logic [REQ_HDR_BITS-1:0] west_req_hdr,
  output logic                    west_req_crd,
  input  logic                    west_wdata_valid,
  input  logic [BEAT_BITS-1:0]    west_wdata_data,
  output logic                    west_wdata_crd,

  // request head toward dispatch
  output logic                    request_valid,
  output logic [REQ_HDR_BITS-1:0] request_hdr,
  input  logic                    request_pop,
  output logic                    request_load_pop,
  output logic                    request_load_stay,
  output logic [REQ_HDR_BITS-1:0] request_next,

  // write-data head toward the backend
  output logic                    wdq_valid,
  output logic [BEAT_BITS-1:0]    wdq_data,
  output logic [3:0]              wdq_count,
  input  logic                    wdq_pop
);

  localparam int REQUEST_CREDITS = 8;
  localparam int DATA_CREDITS    = 8;
  localparam int REQUEST_STORE   = REQUEST_CREDITS - 1;
  localparam int DATA_STORE      = DATA_CREDITS - 1;

  // ---------------------------------------------------------------- request queue
  // The head register and seven stored headers hold all eight credits. A header
  // is captured from the port straight into the head when the queue is empty,
  // so the head is both the port register and the dispatch input. A header that
  // goes to the head is also written to the free store slot, which is not
  // counted, so that the store write does not wait for the pop decision.
  logic                                        request_head_valid;
  logic [REQ_HDR_BITS-1:0]                     request_head;
  logic [REQUEST_STORE-1:0][REQ_HDR_BITS-1:0]  request_store;
  logic [REQUEST_STORE-1:0]                    request_read;
  logic [REQ_HDR_BITS-1:0]                     request_stored;
  logic [2:0]                                  request_write;
  logic [2:0]                                  request_count;
  logic                                        request_store_write;
  logic                                        request_load;

  assign request_valid = request_head_valid;
  assign request_hdr   = request_head;

  assign request_store_write = west_req_valid && request_head_valid;

  // Every pointer is formed for both pop outcomes, so the late pop only
  // selects. A pop moves a stored header to the head, and an arriving header
  // is stored unless it goes straight to the head.
  logic [2:0]               request_count_pop;
  logic [2:0]               request_count_stay;
  logic [REQUEST_STORE-1:0] request_read_pop;
  logic [2:0]               request_write_step;
  logic [2:0]               request_write_pop;
  logic [2:0]               request_write_stay;
  logic                     request_head_pop;
  logic                     request_head_stay;

  assign request_count_pop  = request_count != 3'd0 ? request_count - 3'(!west_req_valid) : 3'd0;
  assign request_count_stay = request_count + 3'(west_req_valid && request_head_valid);
  assign request_read_pop   = request_head_valid && request_count != 3'd0
                              ? {request_read[REQUEST_STORE-2:0], request_read[REQUEST_STORE-1]}
                              : request_read;
  assign request_write_step = request_write == 3'(REQUEST_STORE - 1) ? 3'd0 : request_write + 3'd1;
  assign request_write_pop  = request_store_write && request_count != 3'd0 ? request_write_step : request_write;
  assign request_write_stay = request_store_write ? request_write_step : request_write;
  assign request_head_pop   = request_count != 3'd0 || west_req_valid;
  assign request_head_stay  = request_head_valid || west_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head_valid <= 1'b0;
      request_read       <= REQUEST_STORE'(1);
      request_write      <= '0;
      request_count      <= '0;
    end else begin
      request_head_valid <= request_pop ? request_head_pop : request_head_stay;
      request_read       <= request_pop ? request_read_pop : request_read;
      request_write      <= request_pop ? request_write_pop : request_write_stay;
      request_count      <= request_pop ? request_count_pop : request_count_stay;
    end
  end

  // The read pointer is one-hot, so the store is read through an AND-OR
  // rather than a mux tree whose select lines fan out to every bit. The head
  // takes the store whenever it holds a header, so the late pop drives only
  // the clock gate.
  always_comb begin
    request_stored = '0;
    for (int e = 0; e < REQUEST_STORE; e++) begin
      request_stored = request_stored | (request_read[e] ? request_store[e] : '0);
    end
  end

  logic request_head_clk;

  mdc_clock_gate u_request_head_gate (
    .clk       (clk),
    .enable    (request_load),
    .test_mode (test_mode),
    .gated_clk (request_head_clk)
  );

  // The head load is known ahead for both pop outcomes, so the late pop only
  // selects.
  assign request_load_pop  = request_count != 3'd0 || west_req_valid;
  assign request_load_stay = west_req_valid && !request_head_valid;
  assign request_load      = request_pop ? request_load_pop : request_load_stay;
  assign request_next = request_count != 3'd0 ? request_stored : west_req_hdr;

  always_ff @(posedge request_head_clk) begin
    request_head <= request_next;
  end

  for (genvar e = 0; e < REQUEST_STORE; e++) begin : g_request_store
    logic                    gated_clk;
    logic [REQ_HDR_BITS-1:0] header;

    mdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (request_store_write && request_write == 3'(e)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      header <= west_req_hdr;
    end

    assign request_store[e] = header;
  end

  // ---------------------------------------------------------------- write-data queue
  // Beats are captured from the port straight into the head or the store, as
  // headers are. The head and seven stored beats hold all eight credits.
  logic                                  data_head_valid;
  logic [BEAT_BITS-1:0]                  data_head;
  logic [DATA_STORE-1:0][BEAT_BITS-1:0]  data_store;
  logic [DATA_STORE-1:0]                 data_read;
  logic [BEAT_BITS-1:0]                  data_stored;
  logic [2:0]                            data_write;
  logic [2:0]                            data_count;
  logic                                  data_from_store;
  logic                                  data_in_to_head;
  logic                                  data_in_to_store;
  logic                                  data_store_write;

  assign wdq_valid = data_head_valid;
  assign wdq_data  = data_head;

  assign data_from_store  = data_head_valid && wdq_pop && data_count != 3'd0;
  assign data_in_to_head  = west_wdata_valid && (!data_head_valid || (wdq_pop && data_count == 3'd0));
  assign data_in_to_store = west_wdata_valid && data_head_valid && !(wdq_pop && data_count == 3'd0);
  assign data_store_write = west_wdata_valid && data_head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_head_valid <= 1'b0;
      data_read       <= DATA_STORE'(1);
      data_write      <= '0;
      data_count      <= '0;
    end else begin
      data_head_valid <= data_from_store || data_in_to_head || (data_head_valid && !wdq_pop);
      if (data_from_store) begin
        data_read <= {data_read[DATA_STORE-2:0], data_read[DATA_STORE-1]};
      end
      if (data_in_to_store) begin
        data_write <= data_write == 3'(DATA_STORE - 1) ? 3'd0 : data_write + 3'd1;
      end
      data_count <= data_count + 3'(data_in_to_store) - 3'(data_from_store);
    end
  end

  // beats held, head included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdq_count <= '0;
    end else begin
      wdq_count <= wdq_count + 4'(west_wdata_valid) - 4'(wdq_pop && data_head_valid);
    end
  end

  always_comb begin
    data_stored = '0;
    for (int e = 0; e < DATA_STORE; e++) begin
      data_stored = data_stored | (data_read[e] ? data_store[e] : '0);
    end
  end

  logic data_head_clk;

  mdc_clock_gate u_data_head_gate (
    .clk       (clk),
    .enable    (data_from_store || data_in_to_head),
    .test_mode (test_mode),
    .gated_clk (data_head_clk)
  );

  always_ff @(posedge data_head_clk) begin
    data_head <= data_count != 3'd0 ? data_stored : west_wdata_data;
  end

  for (genvar e = 0; e < DATA_STORE; e++) begin : g_data_store
    logic                 gated_clk;
    logic [BEAT_BITS-1:0] beat;

    mdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_store_write && data_write == 3'(e)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat <= west_wdata_data;
    end

    assign data_store[e] = beat;
  end

  // ---------------------------------------------------------------- credit return
  // Initial credits start in cycle CREDIT_DELAY after the reset ends and go out
  // one a cycle. A freed entry returns its credit in the next cycle, and waits
  // in the owed count only behind earlier credits.
  logic [3:0] startup;
  logic       seed;
  logic [3:0] request_owed;
  logic [3:0] data_owed;
  logic       data_freed;
  logic [3:0] request_owed_seeded;
  logic [3:0] request_owed_stay;
  logic       data_give;

  assign seed                = startup == 4'(CREDIT_DELAY - 2);
  assign data_freed          = wdq_pop && wdq_valid;
  assign request_owed_seeded = request_owed + (seed ? 4'(REQUEST_CREDITS) : 4'd0);
  assign request_owed_stay   = request_owed_seeded - 4'(request_owed != 4'd0);
  assign data_give           = data_owed != 4'd0 || data_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup        <= '0;
      request_owed   <= '0;
      data_owed      <= '0;
      west_req_crd   <= 1'b0;
      west_wdata_crd <= 1'b0;
    end else begin
      if (startup != 4'(CREDIT_DELAY - 1)) begin
        startup <= startup + 4'd1;
      end
      request_owed   <= request_pop ? request_owed_seeded : request_owed_stay;
      data_owed      <= data_owed + (seed ? 4'(DATA_CREDITS) : 4'd0)
                        - 4'(data_owed != 4'd0 && !data_freed);
      west_req_crd   <= request_pop || request_owed != 4'd0;
      west_wdata_crd <= data_give;
    end
  end

endmodule
