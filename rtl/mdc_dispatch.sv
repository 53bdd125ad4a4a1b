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

  // request head
  input  logic                                request_valid,
  input  logic [REQ_HDR_BITS-1:0]             request_hdr,
  output logic                                request_pop,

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
  output logic [1:0]                          probe_slice,
  output logic [LINE_BITS-1:0]                probe_line,
  input  logic                                probe_hit,
  input  logic [3:0]                          probe_slot,
  input  logic [SLICES-1:0]                   slice_unknown,
  input  logic                                fetch_valid,
  input  logic [ENTRY_BITS-1:0]               fetch_entry,
  output logic                                fetch_grant,
  output logic                                fetch_return,
  output logic [LINE_BITS-1:0]                fetch_line,
  output logic [SLICES-1:0][3:0]              outstanding_next,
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
  output logic                                alloc,
  output logic [SLICES-1:0]                   free_valid,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]   free_entry,
  output logic                                write_enable,
  output logic [ENTRY_BITS-1:0]               write_entry,
  output logic [127:0]                        write_data,
  output logic                                read_enable,
  output logic [ENTRY_BITS-1:0]               read_entry,
  input  logic [127:0]                        read_data,
  output logic [SLICES:0]                     link_valid,
  output logic [SLICES:0][ENTRY_BITS-1:0]     link_entry,
  output logic [SLICES:0][ENTRY_BITS-1:0]     link_next,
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
  logic [SLICES-1:0] open;
  logic [SLICES-1:0] credit_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid  <= '0;
      install_valid <= '0;
      open          <= '0;
      credit_back   <= '0;
    end else begin
      result_valid  <= res_valid;
      install_valid <= inst_valid;
      open          <= open_ok;
      credit_back   <= lkp_crd;
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= res_entry;
    result_code  <= res_code;
    result_pend  <= res_pend;
    install_pend <= inst_pend;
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

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic [3:0] outstanding_kept;
    logic [3:0] outstanding_sent;
    logic [2:0] credit_kept;
    logic [2:0] credit_sent;

    // Both outcomes are counted ahead, so the late send decision only selects.
    assign outstanding_kept    = outstanding[s] - 4'(result_valid[s]);
    assign outstanding_sent    = outstanding_kept + 4'd1;
    assign credit_kept         = credit[s] + 3'(credit_back[s]);
    assign credit_sent         = credit_kept - 3'd1;
    assign slice_room[s]       = credit[s] != 3'd0 && outstanding[s] != 4'(OUTSTANDING_LIMIT);
    assign outstanding_next[s] = send[s] ? outstanding_sent : outstanding_kept;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s]      <= 3'(SLICE_CREDITS);
        outstanding[s] <= '0;
      end else begin
        credit[s]      <= send[s] ? credit_sent : credit_kept;
        outstanding[s] <= outstanding_next[s];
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
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    assign link_valid[s] = held_link_valid[s] || retry_link_valid[s];
    assign link_entry[s] = held_link_valid[s] ? held_link_entry[s] : retry_link_entry[s];
    assign link_next[s]  = held_link_valid[s] ? result_entry[s] : retry_link_next[s];
  end

  assign link_valid[SLICES] = park_link_valid;
  assign link_entry[SLICES] = park_link_entry;
  assign link_next[SLICES]  = park_entry;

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

  // ---------------------------------------------------------------- new request decode
  /* verilator lint_off UNUSEDSIGNAL */
  req_hdr_t               head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   is_config;
  logic                   is_read;
  logic                   update;
  logic [1:0]             slice;
  logic [ADDR_BITS:0]     offset;
  logic                   refused;
  logic                   lookup;
  logic                   write_only;
  logic                   hit;
  logic                   base_write;

  assign head       = req_hdr_t'(request_hdr);
  assign is_config  = head.opcode[1];
  assign is_read    = head.opcode == OP_MEM_RD;
  assign update     = head.meta_field == META_STATE;
  assign slice      = head.addr[9:8];

  // Reserved region META_BASE <= A < META_BASE + 2**42, in line units
  assign offset     = {1'b0, head.addr} - {1'b0, meta_base};
  assign refused    = head.addr[45:44] != 2'd0 || (!offset[ADDR_BITS] && offset[ADDR_BITS-1:36] == '0);
  assign lookup     = !refused && (is_read || (update && enable));
  assign write_only = !refused && !is_read && !(update && enable);
  assign hit        = probe_hit && enable;
  assign base_write = head.opcode == OP_CFG_WR && head.addr[7:0] == REG_META_BASE;

  assign probe_slice = slice;
  assign probe_line  = head.addr[43:10];

  // ---------------------------------------------------------------- new request decision
  logic config_go;
  logic refuse_go;
  logic write_only_go;
  logic lookup_go;
  logic park_go;
  logic send_go;
  logic new_go;

  // A META_BASE write waits until no metadata operation is in flight, so that
  // no fill or writeback meets a changing base.
  assign config_go     = is_config && loc_free && (!base_write || quiet);
  assign refuse_go     = !is_config && refused && !flush_busy && loc_free && (is_read || wrq_ready);
  assign write_only_go = !is_config && write_only && !flush_busy && wrq_ready;
  assign lookup_go     = !is_config && lookup && !flush_busy && alloc_ready
                         && !retry_any[slice] && !retry_inflight[slice] && !slice_unknown[slice];
  assign park_go       = lookup_go && hit && (is_read || wrq_ready);
  assign send_go       = lookup_go && !hit && slice_room[slice] && (is_read ? rdq_ready[slice] : wrq_ready);
  assign new_go        = request_valid && !r1_valid
                         && (config_go || refuse_go || write_only_go || park_go || send_go);

  assign request_pop  = new_go;
  assign alloc        = new_go && (park_go || send_go);

  assign config_valid = new_go && is_config;
  assign config_write = head.opcode == OP_CFG_WR;
  assign config_index = head.addr[7:0];
  assign config_wdata = request_hdr[95:32];
  assign config_tag   = head.tag;
  assign refuse_valid = new_go && !is_config && refused;
  assign refuse_read  = is_read;
  assign refuse_tag   = head.tag;

  for (genvar s = 0; s < SLICES; s++) begin : g_send
    assign send[s] = (r1_issue && r1_slice == 2'(s)) || (new_go && send_go && slice == 2'(s));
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
                       || (new_go && send_go && is_read && slice == 2'(s));
      end
      wrq_push    <= new_go && !is_config && !is_read;
      stall_write <= alloc;
      park_valid  <= new_go && park_go;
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
      lkp_replay  <= 1'b1;
      lkp_release <= replay_release;
      lkp_pend    <= r1_pend;
    end else begin
      out_entry   <= alloc_entry;
      out_tag     <= head.tag;
      out_addr    <= head.addr;
      out_read    <= is_read;
      out_update  <= update;
      out_value   <= head.meta_value;
      out_bypass  <= !enable;
      lkp_replay  <= 1'b0;
      lkp_release <= 1'b0;
      lkp_pend    <= '0;
    end
    wrq_drop  <= refused;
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
