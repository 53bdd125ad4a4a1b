// ============================================================================
// mdc_response.sv : response path from east input to west output
// ============================================================================

module mdc_response
  import mdc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // east heads
  input  logic                    header_valid,
  input  logic [19:0]             header,
  input  logic [ORT_BITS-1:0]     header_index,
  input  logic [7:0]              header_index_low,
  input  logic [15:0]             header_index_high,
  output logic                    header_take,
  input  logic                    beat_valid,
  input  logic [BEAT_BITS-1:0]    beat_data,
  output logic                    beat_take,

  // outstanding table
  output logic [7:0]              lookup_low,
  output logic [15:0]             lookup_high,
  input  logic                    lookup_valid,
  input  logic [1:0]              lookup_kind,
  input  logic [17:0]             lookup_payload,
  output logic                    release_valid,
  output logic [ORT_BITS-1:0]     release_index,

  // west response channels
  output logic                    west_rsp_valid,
  output logic [RSP_HDR_BITS-1:0] west_rsp_hdr,
  input  logic                    west_rsp_crd,
  output logic                    west_rdata_valid,
  output logic [BEAT_BITS-1:0]    west_rdata_data,
  input  logic                    west_rdata_crd,

  // local responses
  input  logic                    loc_valid,
  input  logic [RSP_HDR_BITS-1:0] loc_hdr,
  input  logic [63:0]             loc_data,
  output logic                    loc_ready,

  // fill beats
  output logic [SLICES-1:0]       fill_valid,
  output logic [1:0]              fill_buf,
  output logic                    fill_beat,
  output logic [BEAT_BITS-1:0]    fill_data,

  // events
  output logic                    bad_rsp,
  output logic                    writeback_done
);

  localparam logic [1:0] CLASS_WEST      = 2'd0;
  localparam logic [1:0] CLASS_FILL      = 2'd1;
  localparam logic [1:0] CLASS_WRITEBACK = 2'd2;
  localparam logic [1:0] CLASS_DROP      = 2'd3;

  localparam logic [1:0] DEST_WEST = 2'd0;
  localparam logic [1:0] DEST_FILL = 2'd1;
  localparam logic [1:0] DEST_DROP = 2'd3;

  localparam int TICKET_DEPTH = 8;

  // loc_valid reaches this end two cycles late, so the next slot waits until
  // the served request has been withdrawn here.
  localparam int LOC_COOLDOWN = 4;

  // ---------------------------------------------------------------- E2 table read
  // E2 keeps the raw table record, and the response is classified from it
  // after the register, since the 128:1 read fills the cycle.
  logic                    e2_valid;
  logic                    e2_fresh;
  logic                    e2_data;
  logic [1:0]              e2_status;
  logic                    e2_known;
  logic [1:0]              e2_kind;
  logic [17:0]             e2_payload;
  logic [ORT_BITS-1:0]     e2_index;
  logic                    e2_launch;

  // The index and its one-hot groups come from registers of their own in
  // the east input, equal to header[ORT_BITS+1:2] and its decode in every
  // cycle, so that the table read starts at a register.
  assign lookup_low   = header_index_low;
  assign lookup_high  = header_index_high;
  assign header_take  = header_valid && (!e2_valid || e2_launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_fresh <= 1'b0;
    end else begin
      e2_fresh <= header_take;
      if (header_take) begin
        e2_valid <= 1'b1;
      end else if (e2_launch) begin
        e2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      e2_data    <= header[1:0] == RSP_DATA;
      e2_status  <= header[19:18];
      e2_known   <= header[17:ORT_BITS+2] == '0 && lookup_valid;
      e2_kind    <= lookup_kind;
      e2_payload <= lookup_payload;
      e2_index   <= header_index;
    end
  end

  // ---------------------------------------------------------------- E2 classify
  // A response whose tag is outside the table, whose entry is free, or whose
  // opcode does not fit the entry's kind is dropped and counted. Its entry,
  // if any, stays allocated.
  logic       fits;
  logic [1:0] e2_class;
  logic [1:0] e2_slice;
  logic [1:0] e2_buf;
  rsp_hdr_t   e2_hdr;

  always_comb begin
    case (e2_kind)
      KIND_READ:  fits = e2_data;
      KIND_WRITE: fits = !e2_data;
      KIND_FILL:  fits = e2_data;
      default:    fits = !e2_data;
    endcase
  end

  always_comb begin
    if (!(e2_known && fits)) begin
      e2_class = CLASS_DROP;
    end else if (e2_kind == KIND_FILL) begin
      e2_class = CLASS_FILL;
    end else if (e2_kind == KIND_WRITEBACK) begin
      e2_class = CLASS_WRITEBACK;
    end else begin
      e2_class = CLASS_WEST;
    end
  end

  always_comb begin
    e2_hdr            = '0;
    e2_hdr.opcode     = e2_data ? RSP_DATA : RSP_CMP;
    e2_hdr.meta_value = e2_kind == KIND_READ ? e2_payload[17:16] : 2'b00;
    e2_hdr.tag        = e2_payload[HOST_TAG_BITS-1:0];
    e2_hdr.status     = e2_status;
  end

  assign e2_slice      = e2_payload[3:2];
  assign e2_buf        = e2_payload[1:0];
  assign release_valid = e2_fresh && e2_known && fits;
  assign release_index = e2_index;

  // ---------------------------------------------------------------- west credits
  // Counts and flags are formed for every amount spent, which then only
  // selects between them.
  logic [1:0] rsp_crd_in;
  logic [1:0] rdata_crd_in;
  logic [5:0] rsp_credits;
  logic [5:0] rdata_credits;
  logic       rsp_any;
  logic       rdata_any;
  logic       rsp_spend;
  logic       rdata_spend;
  logic [5:0] rsp_kept;
  logic [5:0] rsp_spent;
  logic [5:0] rdata_kept;
  logic [5:0] rdata_spent;

  assign rsp_kept   = rsp_credits + 6'(rsp_crd_in[1]);
  assign rsp_spent  = rsp_kept - 6'd1;
  assign rdata_kept  = rdata_credits + 6'(rdata_crd_in[1]);
  assign rdata_spent = rdata_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_crd_in    <= '0;
      rdata_crd_in  <= '0;
      rsp_credits   <= '0;
      rdata_credits <= '0;
      rsp_any       <= 1'b0;
      rdata_any     <= 1'b0;
    end else begin
      rsp_crd_in    <= {rsp_crd_in[0], west_rsp_crd};
      rdata_crd_in  <= {rdata_crd_in[0], west_rdata_crd};
      rsp_credits   <= rsp_spend ? rsp_spent : rsp_kept;
      rsp_any       <= rsp_spend ? rsp_spent != '0 : rsp_kept != '0;
      rdata_credits <= rdata_spend ? rdata_spent : rdata_kept;
      rdata_any     <= rdata_spend ? rdata_spent != '0 : rdata_kept != '0;
    end
  end

  // ---------------------------------------------------------------- beat tickets
  // A data response leaves a ticket for its two beats when its header
  // launches, so no beat goes west ahead of its own header.
  logic [TICKET_DEPTH-1:0][5:0] tickets;
  logic [3:0]                   ticket_head;
  logic [3:0]                   ticket_tail;
  logic [3:0]                   ticket_count;
  logic                         ticket_empty;
  logic                         ticket_room;
  logic                         ticket_push;
  logic                         ticket_pop;
  logic [5:0]                   ticket_new;
  logic [5:0]                   ticket;
  logic                         ticket_valid;
  logic                         ticket_beat;

  assign ticket_empty = ticket_count == '0;
  assign ticket_room  = ticket_count != 4'(TICKET_DEPTH);

  always_comb begin
    case (e2_class)
      CLASS_WEST: ticket_new = {DEST_WEST, e2_slice, e2_buf};
      CLASS_FILL: ticket_new = {DEST_FILL, e2_slice, e2_buf};
      default:    ticket_new = {DEST_DROP, e2_slice, e2_buf};
    endcase
  end

  // ---------------------------------------------------------------- E2 launch
  logic header_wants;
  logic local_launch;
  logic loc_win;
  logic loc_hold;

  assign header_wants = e2_valid && e2_class == CLASS_WEST && rsp_any &&
                        (!e2_data || (ticket_room && !loc_hold));
  assign local_launch = e2_valid && e2_class != CLASS_WEST &&
                        (!e2_data || (ticket_room && !loc_hold));
  assign e2_launch    = (header_wants && !loc_win) || local_launch;
  assign ticket_push  = e2_launch && e2_data;

  // The ticket of a header launching now serves its first beat at once.
  assign ticket_valid = !ticket_empty || (e2_data && (header_wants || local_launch));
  assign ticket       = ticket_empty ? ticket_new : tickets[ticket_head[2:0]];

  // ---------------------------------------------------------------- beat launch
  logic       beat_wants;
  logic       reserved;
  logic [1:0] beat_dest;

  assign beat_dest  = ticket[5:4];
  assign beat_wants = beat_valid && ticket_valid &&
                      (beat_dest == DEST_DROP ||
                       (!reserved && (beat_dest == DEST_FILL || rdata_any)));
  assign beat_take  = beat_wants && !loc_win;
  assign ticket_pop = beat_take && ticket_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_head  <= '0;
      ticket_tail  <= '0;
      ticket_count <= '0;
      ticket_beat  <= 1'b0;
    end else begin
      ticket_head  <= ticket_head + 4'(ticket_pop);
      ticket_tail  <= ticket_tail + 4'(ticket_push);
      ticket_count <= ticket_count + 4'(ticket_push) - 4'(ticket_pop);
      ticket_beat  <= ticket_beat ^ beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ticket_push) begin
      tickets[ticket_tail[2:0]] <= ticket_new;
    end
  end

  // ---------------------------------------------------------------- local response slot
  // A local response is served by a slot that starts here with its credits
  // and travels with the pipeline to the west output. It yields to DRAM
  // headers until it has waited long enough to become urgent. A data
  // response sends its first beat with the header and holds off DRAM beats
  // until its second beat has found a credit.
  logic       second_go;
  logic [1:0] loc_request;
  logic [1:0] loc_request_data;
  logic [2:0] cooldown;
  logic [3:0] waited;
  logic       urgent;
  logic       loc_credits_ok;
  logic       loc_beats_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_request      <= '0;
      loc_request_data <= '0;
      cooldown         <= '0;
      waited           <= '0;
      reserved         <= 1'b0;
    end else begin
      loc_request      <= {loc_request[0], loc_valid};
      loc_request_data <= {loc_request_data[0], loc_hdr[1:0] == RSP_DATA};
      reserved         <= (loc_win && loc_request_data[1]) || (reserved && !rdata_any);
      if (loc_win) begin
        cooldown <= 3'(LOC_COOLDOWN);
      end else if (cooldown != '0) begin
        cooldown <= cooldown - 3'd1;
      end
      if (loc_win || !loc_request[1] || cooldown != '0) begin
        waited <= '0;
      end else if (!urgent) begin
        waited <= waited + 4'd1;
      end
    end
  end

  // The beats of a local data response must not interleave with DRAM beats,
  // so it waits until every DRAM response launched ahead of it has sent its
  // beats. Once urgent, it stops further data launches so that the tickets
  // drain.
  assign urgent         = waited == 4'hf;
  assign loc_hold       = urgent && loc_request_data[1];
  assign loc_credits_ok = rsp_any && (!loc_request_data[1] || rdata_any);
  assign loc_beats_ok   = !loc_request_data[1] || ticket_empty;
  assign loc_win        = loc_request[1] && cooldown == '0 && loc_credits_ok && loc_beats_ok &&
                          !reserved && (urgent || !header_wants);

  assign second_go   = reserved && rdata_any;
  assign rsp_spend   = (header_wants && !loc_win) || loc_win;
  assign rdata_spend = (loc_win && loc_request_data[1]) || second_go ||
                       (beat_take && beat_dest == DEST_WEST);

  // ---------------------------------------------------------------- E3 transport
  logic                    e3_valid;
  logic [RSP_HDR_BITS-1:0] e3_hdr;
  logic                    e3_loc;
  logic                    e3_beat;
  logic                    e3_loc_first;
  logic                    e3_loc_second;
  logic [BEAT_BITS-1:0]    e3_data;
  logic                    e3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid      <= 1'b0;
      e3_loc        <= 1'b0;
      e3_beat       <= 1'b0;
      e3_loc_first  <= 1'b0;
      e3_loc_second <= 1'b0;
      fill_valid    <= '0;
      bad_rsp       <= 1'b0;
      writeback_done <= 1'b0;
    end else begin
      e3_valid      <= header_wants && !loc_win;
      e3_loc        <= loc_win;
      e3_beat       <= beat_take && beat_dest == DEST_WEST;
      e3_loc_first  <= loc_win && loc_request_data[1];
      e3_loc_second <= second_go;
      for (int s = 0; s < SLICES; s++) begin
        fill_valid[s] <= beat_take && beat_dest == DEST_FILL && ticket[3:2] == 2'(s);
      end
      bad_rsp        <= local_launch && e2_class == CLASS_DROP;
      writeback_done <= local_launch && e2_class == CLASS_WRITEBACK;
    end
  end

  always_ff @(posedge clk) begin
    e3_hdr    <= e2_hdr;
    fill_buf  <= ticket[1:0];
    fill_beat <= ticket_beat;
  end

  mdc_clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (beat_take && beat_dest != DEST_DROP),
    .test_mode (test_mode),
    .gated_clk (e3_clk)
  );

  // E3 and E5 hold their beats inverted. The library's flip-flops have a QN
  // output only, and this way the fill port, E4 and the west port take QN
  // without an inverter on each of their 256 bits.
  logic [BEAT_BITS-1:0] e3_inverted;

  always_ff @(posedge e3_clk) begin
    e3_inverted <= ~beat_data;
  end

  assign e3_data   = ~e3_inverted;
  assign fill_data = e3_data;

  // ---------------------------------------------------------------- E4 transport
  logic                    e4_valid;
  logic [RSP_HDR_BITS-1:0] e4_hdr;
  logic                    e4_loc;
  logic                    e4_beat;
  logic                    e4_loc_first;
  logic                    e4_loc_second;
  logic [BEAT_BITS-1:0]    e4_data;
  logic                    e4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid      <= 1'b0;
      e4_loc        <= 1'b0;
      e4_beat       <= 1'b0;
      e4_loc_first  <= 1'b0;
      e4_loc_second <= 1'b0;
    end else begin
      e4_valid      <= e3_valid;
      e4_loc        <= e3_loc;
      e4_beat       <= e3_beat;
      e4_loc_first  <= e3_loc_first;
      e4_loc_second <= e3_loc_second;
    end
  end

  always_ff @(posedge clk) begin
    e4_hdr <= e3_hdr;
  end

  mdc_clock_gate u_e4_gate (
    .clk       (clk),
    .enable    (e3_beat),
    .test_mode (test_mode),
    .gated_clk (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_data <= e3_data;
  end

  // ---------------------------------------------------------------- E5 west output
  logic e5_clk;

  assign loc_ready = e4_loc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_rsp_valid   <= 1'b0;
      west_rdata_valid <= 1'b0;
    end else begin
      west_rsp_valid   <= e4_valid || e4_loc;
      west_rdata_valid <= e4_beat || e4_loc_first || e4_loc_second;
    end
  end

  always_ff @(posedge clk) begin
    west_rsp_hdr <= e4_loc ? loc_hdr : e4_hdr;
  end

  mdc_clock_gate u_e5_gate (
    .clk       (clk),
    .enable    (e4_beat || e4_loc_first || e4_loc_second),
    .test_mode (test_mode),
    .gated_clk (e5_clk)
  );

  logic [BEAT_BITS-1:0] e5_inverted;

  always_ff @(posedge e5_clk) begin
    if (e4_beat) begin
      e5_inverted <= ~e4_data;
    end else if (e4_loc_first) begin
      e5_inverted <= ~{192'b0, loc_data};
    end else begin
      e5_inverted <= '1;
    end
  end

  assign west_rdata_data = ~e5_inverted;

endmodule
