// ============================================================================
// mdc_dispatch.sv : request decode, steering, replays and lookup send
// ============================================================================

module mdc_dispatch
  import mdc_pkg::*;
#(
  parameter int OUTSTANDING_LIMIT = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // request head
  input  logic                                request_valid,
  input  logic [REQ_HDR_BITS-1:0]             request_hdr,
  output logic                                request_pop,
  input  logic                                request_load_pop,
  input  logic                                request_load_stay,
  input  logic [REQ_HDR_BITS-1:0]             request_next,

  // configuration
  input  logic                                enable,
  input  logic [ADDR_BITS-1:0]                meta_base,
  input  logic                                flush_busy,
  input  logic                                quiet,
  output logic                                config_valid,
  output logic                                config_write,
  output logic [7:0]                          config_index,
  output logic [63:0]                         config_wdata,
  output logic [HOST_TAG_BITS-1:0]            config_tag,
  output logic                                refuse_valid,
  output logic                                refuse_read,
  output logic [HOST_TAG_BITS-1:0]            refuse_tag,
  input  logic                                loc_free,

  // backend queues
  output logic                                wrq_push,
  output logic [HOST_TAG_BITS-1:0]            wrq_tag,
  output logic [ADDR_BITS-1:0]                wrq_addr,
  output logic                                wrq_drop,
  input  logic                                wrq_ready,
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
  input  logic [SLICES-1:0]                   inst_valid,
  input  logic [SLICES-1:0][1:0]              inst_pend,
  input  logic [SLICES-1:0]                   open_ok,

  // hazard table
  output logic [SLICES-1:0]                   probe_select,
  output logic [SLICES-1:0][LINE_BITS-1:0]    probe_line,
  input  logic                                probe_hit,
  input  logic [3:0]                          probe_slot,
  input  logic [SLICES-1:0]                   slice_unknown,
  input  logic                                fetch_valid,
  input  logic [ENTRY_BITS-1:0]               fetch_entry,
  output logic                                fetch_grant,
  output logic                                fetch_return,
  output logic [LINE_BITS-1:0]                fetch_line,
  output logic [SLICES-1:0][3:0]              outstanding_kept,
  output logic [SLICES-1:0]                   retry_sent,
  output logic [SLICES-1:0]                   result_valid,
  output logic [SLICES-1:0][1:0]              result_code,
  output logic [SLICES-1:0][1:0]              result_pend,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]   result_entry,
  output logic [SLICES-1:0]                   install_valid,
  output logic [SLICES-1:0][1:0]              install_pend,
  output logic                                park_valid,
  output logic [3:0]                          park_slot,
  output logic [ENTRY_BITS-1:0]               park_entry,
  input  logic [SLICES-1:0]                   held_link_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   held_link_entry,
  input  logic                                park_link_valid,
  input  logic [ENTRY_BITS-1:0]               park_link_entry,
  input  logic                                replay_ready,
  input  logic [ENTRY_BITS-1:0]               replay_entry,
  input  logic [3:0]                          replay_slot,
  output logic                                replay_pop,
  input  logic                                replay_last,
  input  logic                                replay_wait,
  output logic                                replay_release,

  // stall buffer
  input  logic                                alloc_ready,
  input  logic [ENTRY_BITS-1:0]               alloc_entry,
  output logic [SLICES-1:0]                   free_valid,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]   free_entry,
  output logic                                write_enable,
  output logic [ENTRY_BITS-1:0]               write_entry,
  output logic [127:0]                        write_data,
  output logic                                read_enable,
  output logic [ENTRY_BITS-1:0]               read_entry,
  input  logic [127:0]                        read_data,
  output logic [1:0]                          link_valid,
  output logic [1:0][ENTRY_BITS-1:0]          link_entry,
  output logic [1:0][ENTRY_BITS-1:0]          link_next,
  output logic [ENTRY_BITS-1:0]               follow_entry,
  input  logic [ENTRY_BITS-1:0]               follow_next
);

  typedef struct packed {
    logic [60:0]              spare;
    logic [HOST_TAG_BITS-1:0] tag;
    logic [ADDR_BITS-1:0]     addr;
    logic                     read;
    logic                     update;
    logic [1:0]               value;
    logic                     bypass;
  } stall_entry_t;

  // ---------------------------------------------------------------- slice event capture
  logic [SLICES-1:0]                 open;
  logic [SLICES-1:0]                 credit_back;
  logic [SLICES-1:0]                 arrive_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] arrive_entry;
  logic [SLICES-1:0][1:0]            arrive_code;
  logic [SLICES-1:0][1:0]            arrive_pend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid  <= '0;
      install_valid <= '0;
      open          <= '0;
      credit_back   <= '0;
    end else begin
      arrive_valid  <= res_valid;
      install_valid <= inst_valid;
      open          <= open_ok;
      credit_back   <= lkp_crd;
    end
  end

  always_ff @(posedge clk) begin
    arrive_entry <= res_entry;
    arrive_code  <= res_code;
    arrive_pend  <= res_pend;
    install_pend <= inst_pend;
  end

  // ---------------------------------------------------------------- result order
  // Each slice's results are taken in order. A HIT only frees its entry and is
  // taken at once. Any other result may append to a list, and one of them is
  // taken a cycle, so slice results share a single link write port. The others
  // wait in their slice's queue, which never overflows because a result counts
  // as outstanding until it is taken.
  localparam int RESULT_DEPTH = OUTSTANDING_LIMIT;
  localparam int RESULT_BITS  = ENTRY_BITS + 4;
  localparam int COUNT_BITS   = $clog2(RESULT_DEPTH) + 1;

  logic [SLICES-1:0]   result_want;
  logic [SLICES-1:0]   result_grant;
  logic [SLICES-1:0]   result_turn;
  logic [2*SLICES-1:0] want_doubled;
  logic [2*SLICES-1:0] want_first;

  for (genvar s = 0; s < SLICES; s++) begin : g_order
    logic [RESULT_DEPTH-1:0][RESULT_BITS-1:0] queue;
    logic [RESULT_DEPTH-1:0]                  queue_read;
    logic [RESULT_DEPTH-1:0]                  queue_write;
    logic [COUNT_BITS-1:0]                    queue_count;
    logic [RESULT_BITS-1:0]                   arrived;
    logic [RESULT_BITS-1:0]                   queued;
    logic [RESULT_BITS-1:0]                   head;
    logic                                     head_valid;
    logic                                     take;
    logic                                     push;
    logic                                     pop;

    always_comb begin
      queued = '0;
      for (int e = 0; e < RESULT_DEPTH; e++) begin
        queued = queued | (queue_read[e] ? queue[e] : '0);
      end
    end

    assign arrived        = {arrive_entry[s], arrive_code[s], arrive_pend[s]};
    assign head_valid     = queue_count != '0 || arrive_valid[s];
    assign head           = queue_count != '0 ? queued : arrived;
    assign result_want[s] = head_valid && head[3:2] != RES_HIT;
    assign take           = head_valid && (head[3:2] == RES_HIT || result_grant[s]);
    assign push           = arrive_valid[s] && (queue_count != '0 || !take);
    assign pop            = queue_count != '0 && take;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read      <= RESULT_DEPTH'(1);
        queue_write     <= RESULT_DEPTH'(1);
        queue_count     <= '0;
        result_valid[s] <= 1'b0;
      end else begin
        if (pop) begin
          queue_read <= {queue_read[RESULT_DEPTH-2:0], queue_read[RESULT_DEPTH-1]};
        end
        if (push) begin
          queue_write <= {queue_write[RESULT_DEPTH-2:0], queue_write[RESULT_DEPTH-1]};
        end
        queue_count     <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        result_valid[s] <= take;
      end
    end

    always_ff @(posedge clk) begin
      result_entry[s] <= head[RESULT_BITS-1:4];
      result_code[s]  <= head[3:2];
      result_pend[s]  <= head[1:0];
    end

    for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push && queue_write[e]) begin
          queue[e] <= arrived;
        end
      end
    end
  end

  // round robin, the turn passing to the slice after the one served
  assign want_doubled = {result_want, result_want} & ~({result_turn, result_turn} - (2*SLICES)'(1));
  assign want_first   = want_doubled & ~(want_doubled - (2*SLICES)'(1));
  assign result_grant = want_first[SLICES-1:0] | want_first[2*SLICES-1:SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_turn <= SLICES'(1);
    end else if (result_grant != '0) begin
      result_turn <= {result_grant[SLICES-2:0], result_grant[SLICES-1]};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_free
    assign free_valid[s] = result_valid[s] && result_code[s] == RES_HIT;
    assign free_entry[s] = result_entry[s];
  end

  // ---------------------------------------------------------------- slice credits and lookups in flight
  logic [SLICES-1:0][2:0] credit;
  logic [SLICES-1:0][3:0] outstanding;
  logic [SLICES-1:0]      slice_room;
  logic [SLICES-1:0]      send;

  // A send is counted a cycle late, from the lookup valid register, which
  // keeps the counters off the hazard compare. The room flag therefore
  // assumes a send in the cycle in which it is formed and keeps one credit
  // and one lookup in hand.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic [2:0] credit_kept;

    assign outstanding_kept[s] = outstanding[s] + 4'(lkp_valid[s]) - 4'(result_valid[s]);
    assign credit_kept         = credit[s] + 3'(credit_back[s]) - 3'(lkp_valid[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s]      <= 3'(SLICE_CREDITS);
        outstanding[s] <= '0;
        slice_room[s]  <= 1'b1;
      end else begin
        credit[s]      <= credit_kept;
        outstanding[s] <= outstanding_kept[s];
        slice_room[s]  <= credit_kept >= 3'd2 && outstanding_kept[s] < 4'(OUTSTANDING_LIMIT - 1);
      end
    end
  end

  // ---------------------------------------------------------------- retry lists
  logic [SLICES-1:0]                 retry_any;
  logic [SLICES-1:0][ENTRY_BITS-1:0] retry_head;
  logic [SLICES-1:0][ENTRY_BITS-1:0] retry_tail;
  logic [SLICES-1:0]                 retry_inflight;
  logic [SLICES-1:0][ENTRY_BITS-1:0] retry_inflight_entry;
  logic [SLICES-1:0]                 retry_pop;
  logic [SLICES-1:0]                 retry_follow;
  logic [SLICES-1:0]                 retry_link_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0] retry_link_entry;
  logic [SLICES-1:0][ENTRY_BITS-1:0] retry_link_next;

  for (genvar s = 0; s < SLICES; s++) begin : g_retry
    logic own;
    logic back;
    logic append;
    logic single;

    // A retried replay that is refused again returns to the head of its list.
    assign own    = result_valid[s] && retry_inflight[s] && result_entry[s] == retry_inflight_entry[s];
    assign back   = own && result_code[s] == RES_RETRY;
    assign append = result_valid[s] && result_code[s] == RES_RETRY && !back;
    assign single = retry_head[s] == retry_tail[s];

    assign retry_link_valid[s] = (back || append) && retry_any[s];
    assign retry_link_entry[s] = back ? result_entry[s] : retry_tail[s];
    assign retry_link_next[s]  = back ? retry_head[s] : result_entry[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retry_any[s]      <= 1'b0;
        retry_inflight[s] <= 1'b0;
        retry_follow[s]   <= 1'b0;
      end else begin
        retry_follow[s] <= retry_pop[s] && !single;
        if (back || append) begin
          retry_any[s] <= 1'b1;
        end else if (retry_pop[s] && single) begin
          retry_any[s] <= 1'b0;
        end
        if (retry_pop[s]) begin
          retry_inflight[s] <= 1'b1;
        end else if (own) begin
          retry_inflight[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (back) begin
        retry_head[s] <= result_entry[s];
      end else if (retry_pop[s] && single) begin
        retry_head[s] <= result_entry[s];
      end else if (retry_follow[s]) begin
        retry_head[s] <= follow_next;
      end else if (append && !retry_any[s]) begin
        retry_head[s] <= result_entry[s];
      end
      if (append || (back && !retry_any[s])) begin
        retry_tail[s] <= result_entry[s];
      end
      if (retry_pop[s]) begin
        retry_inflight_entry[s] <= retry_head[s];
      end
    end
  end

  // ---------------------------------------------------------------- list links
  // At most one slice result that appends is taken a cycle, so the slices
  // share port 0 without priority. Park appends use port 1.
  always_comb begin
    link_valid[0] = 1'b0;
    link_entry[0] = '0;
    link_next[0]  = '0;
    for (int s = 0; s < SLICES; s++) begin
      link_valid[0] = link_valid[0] | held_link_valid[s] | retry_link_valid[s];
      link_entry[0] = link_entry[0] | (held_link_valid[s] ? held_link_entry[s] : '0)
                                    | (retry_link_valid[s] ? retry_link_entry[s] : '0);
      link_next[0]  = link_next[0] | (held_link_valid[s] ? result_entry[s] : '0)
                                   | (retry_link_valid[s] ? retry_link_next[s] : '0);
    end
  end

  assign link_valid[1] = park_link_valid;
  assign link_entry[1] = park_link_entry;
  assign link_next[1]  = park_entry;

  // ---------------------------------------------------------------- replay read (R0) and issue (R1)
  // R0 reads the chosen stall entry while R1 is empty, and new requests wait
  // while R1 holds a replay, so neither waits for the credit checks of R1. A
  // stalled R1 reads its own entry again, and a line fetch takes the read port
  // first, after which R1 reads again. Retry heads go first, since at most one
  // a slice is in flight.
  logic                  r1_valid;
  logic                  r1_retry;
  logic [1:0]            r1_slice;
  logic [1:0]            r1_pend;
  logic [ENTRY_BITS-1:0] r1_entry;
  logic                  r1_issue;
  logic                  r0_advance;
  logic                  r0_take;
  logic [SLICES-1:0]     retry_ready;
  logic [1:0]            retry_pick;
  logic                  r0_retry;
  logic                  r0_valid;
  logic [ENTRY_BITS-1:0] r0_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  stall_entry_t          stored;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stored = stall_entry_t'(read_data);

  assign r1_issue = r1_valid && !fetch_return && slice_room[r1_slice] && rdq_ready[r1_slice]
                    && (r1_retry || !replay_wait);

  assign replay_release = r1_issue && !r1_retry && replay_last;

  always_comb begin
    retry_ready = retry_any & ~retry_inflight & open;
    retry_pick  = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (retry_ready[s]) begin
        retry_pick = 2'(s);
      end
    end
  end

  assign r0_advance = !r1_valid;
  assign r0_take    = r0_advance && !fetch_valid;
  assign r0_retry   = |retry_ready;
  assign r0_valid   = r0_retry || replay_ready;
  assign r0_entry   = r0_retry ? retry_head[retry_pick] : replay_entry;

  assign follow_entry = r0_entry;
  assign replay_pop   = r0_take && !r0_retry && replay_ready;
  assign fetch_grant  = fetch_valid;
  assign fetch_line   = stored.addr[43:10];

  for (genvar s = 0; s < SLICES; s++) begin : g_retry_pop
    assign retry_pop[s] = r0_take && r0_retry && retry_pick == 2'(s);
    assign retry_sent[s] = r1_issue && r1_retry && r1_slice == 2'(s);
  end

  assign read_enable = fetch_valid || (r0_take ? r0_valid : r1_valid);
  assign read_entry  = fetch_valid ? fetch_entry : r0_take ? r0_entry : r1_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid     <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      if (r0_take) begin
        r1_valid <= r0_valid;
      end else if (r1_issue) begin
        r1_valid <= 1'b0;
      end
      fetch_return <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_take) begin
      r1_retry <= r0_retry;
      r1_slice <= r0_retry ? retry_pick : replay_slot[3:2];
      r1_pend  <= replay_slot[1:0];
      r1_entry <= r0_entry;
    end
  end

  // ---------------------------------------------------------------- request decode at capture
  // The head is decoded as it is loaded, so that stage 2 sees only registered
  // flags besides the hazard compare. A configuration write changes ENABLE or
  // META_BASE a cycle after it leaves dispatch, so dispatch then pauses for two
  // cycles and decodes the waiting head again in the second.
  /* verilator lint_off UNUSEDSIGNAL */
  req_hdr_t               head;
  req_hdr_t               source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             settle;
  logic                   redecode;
  logic                   decode_load;
  logic                   decode_load_hit;
  logic                   decode_load_miss;
  logic [9:0]             base_high_next;
  logic                   in_region;
  logic                   source_refused;

  assign head     = req_hdr_t'(request_hdr);
  assign redecode = settle[1];
  assign source   = req_hdr_t'(redecode && request_valid ? request_hdr : request_next);

  // Reserved region META_BASE <= A < META_BASE + 2**42 modulo 2**52, in line
  // units. A region that passes 2**52 goes on from address 0.
  assign base_high_next = meta_base[45:36] + 10'd1;
  assign in_region      = (source.addr[45:36] == meta_base[45:36] && source.addr[35:0] >= meta_base[35:0])
                          || (source.addr[45:36] == base_high_next && source.addr[35:0] < meta_base[35:0]);
  assign source_refused = source.addr[45:44] != 2'd0 || in_region;

  logic                   head_config;
  logic                   head_config_write;
  logic                   head_base_write;
  logic                   head_read;
  logic                   head_update;
  logic                   head_refuse;
  logic                   head_lookup;
  logic                   head_write_only;
  logic                   head_enable;
  logic [SLICES-1:0]      head_slice;

  // The decode registers and the line copies are clock-gated, so that the late
  // pop decision drives a few gate enables rather than their load muxes.
  logic decode_clk;

  mdc_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode_load),
    .test_mode (test_mode),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    head_config       <= source.opcode[1];
    head_config_write <= source.opcode == OP_CFG_WR;
    head_base_write   <= source.opcode == OP_CFG_WR && source.addr[7:0] == REG_META_BASE;
    head_read         <= source.opcode == OP_MEM_RD;
    head_update       <= source.meta_field == META_STATE;
    head_refuse       <= !source.opcode[1] && source_refused;
    head_lookup       <= !source.opcode[1] && !source_refused
                         && (source.opcode == OP_MEM_RD || (source.meta_field == META_STATE && enable));
    head_write_only   <= !source.opcode[1] && !source_refused
                         && source.opcode != OP_MEM_RD && !(source.meta_field == META_STATE && enable);
    head_enable       <= enable;
    head_slice        <= SLICES'(1) << source.addr[9:8];
  end

  // Each slice's pending lines are compared with a copy of the line of their
  // own, which keeps the fan-out of the compare low.
  for (genvar s = 0; s < SLICES; s++) begin : g_probe
    logic                 probe_clk;
    logic [LINE_BITS-1:0] line;

    mdc_clock_gate u_probe_gate (
      .clk       (clk),
      .enable    (hit ? decode_load_hit && source.addr[9:8] == 2'(s)
                      : decode_load_miss && source.addr[9:8] == 2'(s)),
      .test_mode (test_mode),
      .gated_clk (probe_clk)
    );

    always_ff @(posedge probe_clk) begin
      line <= source.addr[43:10];
    end

    assign probe_line[s] = line;
  end

  assign probe_select = head_slice;

  // ---------------------------------------------------------------- new request decision
  // Every term but the hazard compare comes from a register. Each decision is
  // made ahead for both outcomes of the compare, so probe_hit only selects.
  logic              local_pending;
  logic              local_room;
  logic              slice_clear;
  logic              slice_send_room;
  logic              slice_read_room;
  logic              hit;
  logic              base_go;
  logic              park_go;
  logic              send_go;
  logic              alloc;
  logic              go_hit;
  logic              go_miss;
  logic              new_go;
  logic              head_open;
  logic [SLICES-1:0] replay_send;
  logic [SLICES-1:0] new_send;

  assign local_room      = !local_pending && loc_free;
  assign slice_clear     = |(head_slice & ~retry_any & ~retry_inflight & ~slice_unknown);
  assign slice_send_room = |(head_slice & slice_room);
  assign slice_read_room = |(head_slice & rdq_ready);
  assign hit             = probe_hit && head_enable;
  assign head_open       = request_valid && !r1_valid && settle == 2'd0;

  // A META_BASE write waits until no metadata operation is in flight, so that
  // no fill or writeback meets a changing base.
  assign base_go = (head_config && local_room && (!head_base_write || quiet))
                   || (head_refuse && !flush_busy && local_room && (head_read || wrq_ready))
                   || (head_write_only && !flush_busy && wrq_ready);
  assign park_go = head_lookup && !flush_busy && alloc_ready && slice_clear && (head_read || wrq_ready);
  assign send_go = park_go && slice_send_room && (!head_read || slice_read_room);
  assign go_hit  = head_open && (base_go || park_go);
  assign go_miss = head_open && (base_go || send_go);
  assign new_go  = hit ? go_hit : go_miss;

  assign decode_load_hit  = (go_hit ? request_load_pop : request_load_stay) || redecode;
  assign decode_load_miss = (go_miss ? request_load_pop : request_load_stay) || redecode;
  assign decode_load      = hit ? decode_load_hit : decode_load_miss;

  assign request_pop = new_go;
  assign alloc       = hit ? head_open && head_lookup && park_go : head_open && head_lookup && send_go;

  for (genvar s = 0; s < SLICES; s++) begin : g_send
    assign replay_send[s] = r1_issue && r1_slice == 2'(s);
    assign new_send[s]    = replay_send[s] || (head_open && send_go && head_slice[s]);
    assign send[s]        = hit ? replay_send[s] : new_send[s];
  end

  // ---------------------------------------------------------------- local packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
      config_valid  <= 1'b0;
      refuse_valid  <= 1'b0;
      settle        <= '0;
    end else begin
      local_pending <= new_go && (head_config || head_refuse);
      config_valid  <= new_go && head_config;
      refuse_valid  <= new_go && head_refuse;
      settle        <= {settle[0], new_go && head_config_write};
    end
  end

  always_ff @(posedge clk) begin
    config_write <= head_config_write;
    config_index <= head.addr[7:0];
    config_wdata <= request_hdr[95:32];
    config_tag   <= head.tag;
    refuse_read  <= head_read;
    refuse_tag   <= head.tag;
  end

  // ---------------------------------------------------------------- dispatch register
  logic [ENTRY_BITS-1:0]    out_entry;
  logic [HOST_TAG_BITS-1:0] out_tag;
  logic [ADDR_BITS-1:0]     out_addr;
  logic                     out_read;
  logic                     out_update;
  logic [1:0]               out_value;
  logic                     out_bypass;
  logic                     stall_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid   <= '0;
      rdq_push    <= '0;
      wrq_push    <= 1'b0;
      stall_write <= 1'b0;
      park_valid  <= 1'b0;
    end else begin
      lkp_valid <= send;
      for (int s = 0; s < SLICES; s++) begin
        rdq_push[s] <= (r1_issue && r1_slice == 2'(s) && stored.read)
                       || (head_open && !hit && send_go && head_read && head_slice[s]);
      end
      wrq_push    <= new_go && !head_config && !head_read;
      stall_write <= alloc;
      park_valid  <= head_open && hit && park_go;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_issue) begin
      out_entry   <= r1_entry;
      out_tag     <= stored.tag;
      out_addr    <= stored.addr;
      out_read    <= stored.read;
      out_update  <= stored.update;
      out_value   <= stored.value;
      out_bypass  <= stored.bypass;
      lkp_replay  <= !r1_retry;
      lkp_retry   <= r1_retry;
      lkp_release <= replay_release;
      lkp_pend    <= r1_pend;
    end else begin
      out_entry   <= alloc_entry;
      out_tag     <= head.tag;
      out_addr    <= head.addr;
      out_read    <= head_read;
      out_update  <= head_update;
      out_value   <= head.meta_value;
      out_bypass  <= !head_enable;
      lkp_replay  <= 1'b0;
      lkp_retry   <= 1'b0;
      lkp_release <= 1'b0;
      lkp_pend    <= '0;
    end
    wrq_drop  <= head_refuse;
    park_slot <= probe_slot;
  end

  // ---------------------------------------------------------------- outputs of the dispatch register
  assign lkp_entry  = out_entry;
  assign lkp_set    = out_addr[15:10];
  assign lkp_tag    = out_addr[43:16];
  assign lkp_word   = out_addr[7:6];
  assign lkp_field  = out_addr[5:0];
  assign lkp_read   = out_read;
  assign lkp_update = out_update;
  assign lkp_value  = out_value;
  assign lkp_bypass = out_bypass;

  assign rdq_tag  = out_tag;
  assign rdq_addr = out_addr;
  assign wrq_tag  = out_tag;
  assign wrq_addr = out_addr;

  assign park_entry = out_entry;

  assign write_enable = stall_write;
  assign write_entry  = out_entry;
  assign write_data   = {61'd0, out_tag, out_addr, out_read, out_update, out_value, out_bypass};

endmodule
