// ============================================================================
// mdc_dram_model.sv : DRAM controller link partner on the east channels
// ============================================================================

module mdc_dram_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         east_req_valid,
  input  logic [95:0]  east_req_hdr,
  output logic         east_req_crd,
  input  logic         east_wdata_valid,
  input  logic [255:0] east_wdata_data,
  output logic         east_wdata_crd,
  output logic         east_rsp_valid,
  output logic [31:0]  east_rsp_hdr,
  input  logic         east_rsp_crd,
  output logic         east_rdata_valid,
  output logic [255:0] east_rdata_data,
  input  logic         east_rdata_crd
);

  import mdc_reference_pkg::*;
  import mdc_tb_pkg::*;

  localparam int RSP_DEPTH   = 8;
  localparam int RDATA_DEPTH = 8;

  typedef enum logic [1:0] {HOST, FILL, WRITEBACK} kind_t;

  typedef struct {
    logic [95:0] header;
    kind_t       kind;
    line_addr_t  addr;
  } request_t;

  typedef struct {
    logic [31:0] header;
    line_t       data;
    bit          with_data;
    longint      ready;
    kind_t       kind;
    line_addr_t  addr;
    bit          injected;
    bit          beats_queued;
  } response_t;

  logic          reset_meta = 1'b0;
  logic          reset_sync = 1'b0;
  int            live_cycles;
  int            rsp_credits;
  int            rdata_credits;
  int            req_room;
  int            wdata_room;
  int            req_owed;
  int            wdata_owed;
  request_t      requests [$];
  logic [255:0]  wbeats [$];
  response_t     scheduled [$];
  response_t     committed [$];
  logic [255:0]  rbeats [$];
  int            unqueued_beats;
  int            beat_wait;
  bit            beat_second;
  bit            tags_open [logic [6:0]];
  bit            fills_open [line_addr_t];
  longint        last_ready [line_addr_t];

  // ---------------------------------------------------------------- request classification
  function automatic void receive(logic [95:0] header);
    request_t   request;
    logic [6:0] tag;
    east_requests++;
    request.header = header;
    request.addr   = header[67:22];
    tag            = header[12:6];
    if (header[1:0] > OP_MEM_WR || header[3:2] != 2'd3 || header[5:4] != 2'd0 || header[21:13] != 0 || header[95:68] != 0) begin
      fail($sformatf("east request header 0x%024h breaks the east header format", header));
    end
    if (tags_open.exists(tag)) begin
      fail($sformatf("east request 0x%024h reuses open tag %0d", header, tag));
    end
    tags_open[tag] = 1'b1;
    if (tags_open.num() > dram_open_most) begin
      dram_open_most = tags_open.num();
    end
    if (reference.in_region(request.addr)) begin
      request.kind = (header[1:0] == OP_MEM_WR) ? WRITEBACK : FILL;
      if (!reference.meta.exists(request.addr) && !reset_window) begin
        fail($sformatf("east %s of metadata line 0x%0h that no request has touched",
                       request.kind == FILL ? "fill" : "writeback", request.addr));
      end
      if (request.kind == FILL) begin
        if (fills_open.exists(request.addr) && !reset_window) begin
          fail($sformatf("second fill of metadata line 0x%0h while its first fill is open", request.addr));
        end
        fills_open[request.addr] = 1'b1;
        if (fills_seen.exists(request.addr)) begin
          fills_seen[request.addr]++;
        end else begin
          fills_seen[request.addr] = 1;
        end
      end
      if (request.kind == WRITEBACK) begin
        if (writebacks_seen.exists(request.addr)) begin
          writebacks_seen[request.addr]++;
        end else begin
          writebacks_seen[request.addr] = 1;
        end
        if (meta_writes_open.exists(request.addr)) begin
          meta_writes_open[request.addr]++;
        end else begin
          meta_writes_open[request.addr] = 1;
        end
      end
    end else begin
      request.kind = HOST;
      if (!reset_window) begin
        if (!forwards.exists(request.addr)) begin
          fail($sformatf("east request 0x%024h matches no accepted host request", header));
        end else if (forwards[request.addr].forwarded) begin
          fail($sformatf("east request 0x%024h forwards a host request twice", header));
        end else if (forwards[request.addr].opcode != header[1:0]) begin
          fail($sformatf("east request 0x%024h has opcode %0d, the host sent %0d", header, header[1:0], forwards[request.addr].opcode));
        end else begin
          forwards[request.addr].forwarded  = 1'b1;
          forwards[request.addr].east_cycle = cycle;
          if (header[1:0] == OP_MEM_WR) begin
            if (write_order.size() == 0 || write_order[0] != request.addr) begin
              fail($sformatf("host write to line 0x%0h left east out of acceptance order (next expected 0x%0h)",
                             request.addr, write_order.size() > 0 ? write_order[0] : '0));
              foreach (write_order[i]) begin
                if (write_order[i] == request.addr) begin
                  write_order.delete(i);
                  break;
                end
              end
            end else begin
              void'(write_order.pop_front());
            end
          end else begin
            int latency;
            latency = int'(cycle - forwards[request.addr].accepted);
            east_latency[request.addr] = latency;
            if (window_open && latency > hit_latency_max) begin
              hit_latency_max = latency;
            end
            if (latency > hit_latency_all) begin
              hit_latency_all = latency;
            end
          end
        end
      end
    end
    requests.push_back(request);
  endfunction

  // ---------------------------------------------------------------- response scheduling
  function automatic void schedule(request_t request, line_t data);
    response_t response;
    int        latency;
    logic [1:0] status;
    if (request.kind == FILL) begin
      latency = random_range(dram_fill_latency_min, dram_fill_latency_max);
    end else begin
      latency = random_range(dram_latency_min, dram_latency_max);
    end
    status = 2'd0;
    if (request.kind == HOST && chance(dram_error_percent)) begin
      status = 2'd1;
    end
    response.header       = '0;
    response.header[19:4] = {9'd0, request.header[12:6]};
    response.header[21:20] = status;
    if (request.header[1:0] == OP_MEM_RD) begin
      response.header[1:0] = RSP_DATA;
      response.header[3:2] = 2'(random32());
      if (chance(dram_reserved_percent)) begin
        response.header[31:22] = 10'(random32());
      end
      response.with_data = 1'b1;
    end else begin
      response.header[1:0] = RSP_CMP;
      if (request.kind == HOST && chance(dram_reserved_percent)) begin
        response.header[1:0] = 2'd2 + 2'(random_below(2));
      end
      response.with_data = 1'b0;
    end
    response.data         = data;
    response.ready        = cycle + latency;
    response.kind         = request.kind;
    response.addr         = request.addr;
    response.injected     = 1'b0;
    response.beats_queued = 1'b0;
    if (last_ready.exists(request.addr) && last_ready[request.addr] >= response.ready) begin
      response.ready = last_ready[request.addr] + 1;
    end
    last_ready[request.addr] = response.ready;
    scheduled.push_back(response);
  endfunction

  function automatic void commit(response_t response);
    if (response.with_data) begin
      if (dram_beats_early != 0 && unqueued_beats == 0) begin
        rbeats.push_back(response.data[255:0]);
        rbeats.push_back(response.data[511:256]);
        response.beats_queued = 1'b1;
      end else begin
        unqueued_beats++;
      end
    end
    committed.push_back(response);
  endfunction

  // ---------------------------------------------------------------- link
  always @(posedge clk) begin
    reset_meta <= rst_n;
    reset_sync <= reset_meta;
    if (!reset_sync) begin
      live_cycles    = 0;
      rsp_credits    = 0;
      rdata_credits  = 0;
      req_room       = 0;
      wdata_room     = 0;
      req_owed       = dram_req_credits;
      wdata_owed     = dram_wdata_credits;
      unqueued_beats = 0;
      beat_wait      = 0;
      beat_second    = 1'b0;
      requests.delete();
      wbeats.delete();
      scheduled.delete();
      committed.delete();
      rbeats.delete();
      tags_open.delete();
      fills_open.delete();
      last_ready.delete();
      dram_inject.delete();
      dram_pending = 0;
      dram_live    = 1'b0;
      east_req_crd     <= 1'b0;
      east_wdata_crd   <= 1'b0;
      east_rsp_valid   <= 1'b0;
      east_rdata_valid <= 1'b0;
    end else begin
      live_cycles++;
      dram_live = 1'b1;

      // credits from the block
      if (east_rsp_crd) begin
        rsp_credits++;
        if (rsp_credits > RSP_DEPTH) begin
          fail($sformatf("east_rsp credits exceed the block's depth of %0d", RSP_DEPTH));
        end
      end
      if (east_rdata_crd) begin
        rdata_credits++;
        if (rdata_credits > RDATA_DEPTH) begin
          fail($sformatf("east_rdata credits exceed the block's depth of %0d", RDATA_DEPTH));
        end
      end

      // requests and write beats
      if (east_req_valid) begin
        if (req_room == 0) begin
          fail("east_req transfer without a credit");
        end else begin
          req_room--;
        end
        receive(east_req_hdr);
      end
      if (east_wdata_valid) begin
        if (wdata_room == 0) begin
          fail("east_wdata transfer without a credit");
        end else begin
          wdata_room--;
        end
        wbeats.push_back(east_wdata_data);

        // A write is taken only with both beats, so with a single credit
        // each beat's credit must return as the beat arrives.
        if (dram_wdata_on_arrival) begin
          wdata_owed++;
        end
        if (verbose) begin
          $display("%0d dram receives beat %064h", cycle, east_wdata_data);
        end
      end

      // One request a cycle: the oldest one that keeps the order of its
      // address. Write beats are taken in write order, so a write waiting
      // for its beats holds back later writes but not reads of other lines.
      begin
        int pick;
        bit write_seen;
        pick       = -1;
        write_seen = 1'b0;
        foreach (requests[i]) begin
          bit blocked;
          blocked = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (requests[j].addr == requests[i].addr) begin
              blocked = 1'b1;
            end
          end
          if (requests[i].header[1:0] == OP_MEM_WR) begin
            if (!blocked && !write_seen && wbeats.size() >= 2) begin
              pick = i;
              break;
            end
            write_seen = 1'b1;
          end else if (!blocked) begin
            pick = i;
            break;
          end
        end
        if (pick >= 0) begin
          request_t request;
          request = requests[pick];
          requests.delete(pick);
          req_owed++;
          if (request.header[1:0] == OP_MEM_RD) begin
            schedule(request, memory.read(request.addr));
          end else begin
            line_t data;
            data[255:0]   = wbeats.pop_front();
            data[511:256] = wbeats.pop_front();
            if (request.kind == HOST && !reset_window && forwards.exists(request.addr) &&
                forwards[request.addr].write_data != data) begin
              fail($sformatf("east write data of host line 0x%0h differs from the host's beats", request.addr));
            end
            memory.write(request.addr, data);
            schedule(request, '0);
            if (!dram_wdata_on_arrival) begin
              wdata_owed += 2;
            end
          end
        end
      end

      // responses in order of readiness
      while (scheduled.size() > 0) begin
        int     pick;
        longint earliest;
        pick     = -1;
        earliest = cycle + 1;
        foreach (scheduled[i]) begin
          if (scheduled[i].ready <= cycle && scheduled[i].ready < earliest) begin
            earliest = scheduled[i].ready;
            pick     = i;
          end
        end
        if (pick < 0) begin
          break;
        end
        commit(scheduled[pick]);
        scheduled.delete(pick);
      end
      if (dram_inject.size() > 0) begin
        response_t  response;
        injection_t injection;
        logic [6:0] tag;
        injection = dram_inject.pop_front();
        tag       = 7'(random32());
        while (tags_open.exists(tag)) begin
          tag++;
        end
        response.header       = '0;
        response.header[1:0]  = injection.opcode;
        response.header[19:4] = {9'd0, tag};
        response.data         = {8{64'hBAD0_BAD0_BAD0_BAD0}};
        response.with_data    = injection.with_data;
        response.ready        = cycle;
        response.kind         = HOST;
        response.addr         = '1;
        response.injected     = 1'b1;
        response.beats_queued = 1'b0;
        commit(response);
      end

      // response header
      east_rsp_valid <= 1'b0;
      if (committed.size() > 0 && rsp_credits > 0 && !dram_hold_responses) begin
        response_t response;
        response = committed.pop_front();
        rsp_credits--;
        east_rsp_valid <= 1'b1;
        east_rsp_hdr   <= response.header;
        if (!response.injected) begin
          tags_open.delete(response.header[10:4]);
        end
        if (response.with_data && !response.beats_queued) begin
          rbeats.push_back(response.data[255:0]);
          rbeats.push_back(response.data[511:256]);
          unqueued_beats--;
        end
        if (response.kind == FILL) begin
          fills_open.delete(response.addr);
          if (fills_answered.exists(response.addr)) begin
            fills_answered[response.addr]++;
          end else begin
            fills_answered[response.addr] = 1;
          end
        end
        if (response.kind == WRITEBACK && meta_writes_open.exists(response.addr)) begin
          meta_writes_open[response.addr]--;
        end
        if (response.kind == HOST && !response.injected && !reset_window && forwards.exists(response.addr)) begin
          forwards[response.addr].responded      = 1'b1;
          forwards[response.addr].response_cycle = cycle + 1;
          forwards[response.addr].dram_status    = response.header[21:20];
        end
      end

      // read data beat
      // The second beat of a response can be held back for dram_beat_hold
      // cycles, which leaves a fill buffer with one beat for that long.
      east_rdata_valid <= 1'b0;
      if (beat_wait > 0) begin
        beat_wait--;
      end else if (rbeats.size() > 0 && rdata_credits > 0 && !dram_hold_responses) begin
        rdata_credits--;
        east_rdata_valid <= 1'b1;
        east_rdata_data  <= rbeats.pop_front();
        if (!beat_second) begin
          beat_wait = dram_beat_hold;
        end
        beat_second = !beat_second;
      end

      // credit returns, initial ones sixteen cycles after reset
      east_req_crd   <= 1'b0;
      east_wdata_crd <= 1'b0;
      if (live_cycles >= 16) begin
        if (req_owed > 0 && !dram_hold_req_credits) begin
          east_req_crd <= 1'b1;
          req_owed--;
          req_room++;
        end
        if (wdata_owed > 0 && !dram_hold_wdata_credits) begin
          east_wdata_crd <= 1'b1;
          wdata_owed--;
          wdata_room++;
        end
      end

      dram_pending = requests.size() + scheduled.size() + committed.size() + rbeats.size() + wbeats.size();
    end
    dram_held_rsp   = rsp_credits;
    dram_held_rdata = rdata_credits;
    east_req_room   = req_room;
    east_wdata_room = wdata_room;
    east_req_owed   = req_owed;
    east_wdata_owed = wdata_owed;
    if (dump_now) begin
      dump();
    end
  end

  // ---------------------------------------------------------------- state for the test program
  function automatic void dump();
    foreach (requests[i]) begin
      $display("  dram request 0x%024h waiting (write beats %0d)", requests[i].header, wbeats.size());
    end
    $display("  dram scheduled %0d committed %0d beats %0d, credits rsp %0d rdata %0d, open tags %0d",
             scheduled.size(), committed.size(), rbeats.size(), rsp_credits, rdata_credits, tags_open.num());
    $display("  dram credits given req %0d wdata %0d, owed req %0d wdata %0d, held req %0d wdata %0d responses %0d",
             req_room, wdata_room, req_owed, wdata_owed, dram_hold_req_credits, dram_hold_wdata_credits, dram_hold_responses);
  endfunction

endmodule
