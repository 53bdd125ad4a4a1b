// ============================================================================
// mdc_host_model.sv : host-side link partner on the west channels
// ============================================================================

module mdc_host_model (
  input  logic         clk,
  input  logic         rst_n,
  output logic         west_req_valid,
  output logic [95:0]  west_req_hdr,
  input  logic         west_req_crd,
  output logic         west_wdata_valid,
  output logic [255:0] west_wdata_data,
  input  logic         west_wdata_crd,
  input  logic         west_rsp_valid,
  input  logic [31:0]  west_rsp_hdr,
  output logic         west_rsp_crd,
  input  logic         west_rdata_valid,
  input  logic [255:0] west_rdata_data,
  output logic         west_rdata_crd
);

  import mdc_reference_pkg::*;
  import mdc_tb_pkg::*;

  localparam int REQ_DEPTH   = 8;
  localparam int WDATA_DEPTH = 8;

  typedef struct {
    logic [95:0] header;
    expected_t   expected;
    longint      accepted;
  } outstanding_t;

  logic          reset_meta = 1'b0;
  logic          reset_sync = 1'b0;
  int            live_cycles;
  int            req_credits;
  int            wdata_credits;
  int            rsp_room;
  int            rdata_room;
  int            rsp_owed;
  int            rdata_owed;
  logic [15:0]   next_tag;
  outstanding_t  outstanding [logic [15:0]];
  bit            busy_line [line_addr_t];
  logic [15:0]   data_tags [$];
  logic [255:0]  beats [$];

  // ---------------------------------------------------------------- response check
  function automatic void complete(logic [15:0] tag);
    outstanding_t entry;
    entry = outstanding[tag];
    if (entry.expected.memory) begin
      busy_line.delete(entry.expected.addr);
    end
    if (entry.expected.forwarded) begin
      forwards.delete(entry.expected.addr);
    end
    outstanding.delete(tag);
    host_outstanding = outstanding.num();
    responses_checked++;
  endfunction

  function automatic void check_header(logic [31:0] header);
    logic [15:0]  tag;
    outstanding_t entry;
    logic [1:0]   status;
    tag = header[19:4];
    host_last_response = cycle;
    if (verbose) begin
      $display("%0d host receives 0x%08h", cycle, header);
    end
    if (header[1:0] == RSP_DATA) begin
      data_tags.push_back(tag);
    end
    if (!outstanding.exists(tag)) begin
      fail($sformatf("west response 0x%08h has unknown tag 0x%04h", header, tag));
      return;
    end
    entry  = outstanding[tag];
    status = entry.expected.status;
    if (entry.expected.forwarded) begin
      if (!forwards.exists(entry.expected.addr) || !forwards[entry.expected.addr].responded) begin
        fail($sformatf("west response for tag 0x%04h line 0x%0h before DRAM answered its request", tag, entry.expected.addr));
      end else begin
        status = forwards[entry.expected.addr].dram_status;
        if (window_open) begin
          int latency;
          latency = int'(cycle - forwards[entry.expected.addr].response_cycle);
          if (latency > rsp_latency_max) begin
            rsp_latency_max = latency;
          end
        end
        if (int'(cycle - forwards[entry.expected.addr].response_cycle) > rsp_latency_all) begin
          rsp_latency_all = int'(cycle - forwards[entry.expected.addr].response_cycle);
        end
      end
    end
    if (header[31:22] != 0) begin
      fail($sformatf("west response 0x%08h has reserved bits set", header));
    end
    if (header[1:0] != entry.expected.opcode || header[3:2] != entry.expected.meta_value || header[21:20] != status) begin
      fail($sformatf("west response tag 0x%04h request 0x%024h accepted at cycle %0d: opcode %0d MetaValue %0d status %0d, expected %0d %0d %0d",
                     tag, entry.header, entry.accepted, header[1:0], header[3:2], header[21:20],
                     entry.expected.opcode, entry.expected.meta_value, status));
    end
    if (header[1:0] != RSP_DATA) begin
      if (entry.expected.opcode == RSP_CMP && !entry.expected.memory) begin
        config_writes++;
      end
      complete(tag);
    end
  endfunction

  function automatic void check_data(logic [15:0] tag, line_t seen);
    outstanding_t entry;
    line_t        mask;
    if (!outstanding.exists(tag)) begin
      return;
    end
    entry = outstanding[tag];
    mask  = '1;
    if (entry.expected.config_read) begin
      mask[63:0] = entry.expected.register_mask;
    end
    if (((seen ^ entry.expected.data) & mask) != 0) begin
      fail($sformatf("west read data for tag 0x%04h request 0x%024h differs: beat0 %064h expected %064h, beat1 %064h expected %064h",
                     tag, entry.header, seen[255:0], entry.expected.data[255:0], seen[511:256], entry.expected.data[511:256]));
    end
    if (entry.expected.config_read) begin
      config_value  = seen[63:0];
      config_reads++;
      if (entry.expected.register == REG_SENSOR) begin
        sensor_check(seen[63:0], entry.accepted);
      end
      if (entry.expected.register == REG_STATUS) begin
        if (seen[0] && seen[1]) begin
          fail("STATUS shows FLUSH_BUSY and FLUSH_DONE together");
        end
        if (seen[1] && reference.flush_running) begin
          flush_check();
        end
      end
    end
    complete(tag);
  endfunction

  // ---------------------------------------------------------------- link
  always @(posedge clk) begin
    reset_meta <= rst_n;
    reset_sync <= reset_meta;
    if (!reset_sync) begin
      live_cycles   = 0;
      req_credits   = 0;
      wdata_credits = 0;
      rsp_room      = 0;
      rdata_room    = 0;
      rsp_owed      = host_rsp_credits;
      rdata_owed    = host_rdata_credits;
      next_tag      = 16'(random32());
      outstanding.delete();
      busy_line.delete();
      data_tags.delete();
      beats.delete();
      host_queue.delete();
      host_beats.delete();
      host_beat_write.delete();
      host_writes_queued = 0;
      host_writes_sent   = 0;
      host_outstanding   = 0;
      host_live          = 1'b0;
      west_req_valid   <= 1'b0;
      west_wdata_valid <= 1'b0;
      west_rsp_crd     <= 1'b0;
      west_rdata_crd   <= 1'b0;
    end else begin
      live_cycles++;
      host_live = 1'b1;

      // credits from the block
      if (west_req_crd) begin
        req_credits++;
        if (req_credits > REQ_DEPTH) begin
          fail($sformatf("west_req credits exceed the block's depth of %0d", REQ_DEPTH));
        end
      end
      if (west_wdata_crd) begin
        wdata_credits++;
        if (wdata_credits > WDATA_DEPTH) begin
          fail($sformatf("west_wdata credits exceed the block's depth of %0d", WDATA_DEPTH));
        end
      end

      // responses
      if (west_rsp_valid) begin
        if (rsp_room == 0) begin
          fail("west_rsp transfer without a credit");
        end else begin
          rsp_room--;
        end
        rsp_owed++;
        check_header(west_rsp_hdr);
      end
      if (west_rdata_valid) begin
        if (rdata_room == 0) begin
          fail("west_rdata transfer without a credit");
        end else begin
          rdata_room--;
        end
        rdata_owed++;
        beats.push_back(west_rdata_data);
      end
      while (data_tags.size() > 0 && beats.size() >= 2) begin
        logic [15:0] tag;
        line_t       seen;
        tag        = data_tags.pop_front();
        seen[255:0]   = beats.pop_front();
        seen[511:256] = beats.pop_front();
        check_data(tag, seen);
      end

      // credit returns, initial ones sixteen cycles after reset
      west_rsp_crd   <= 1'b0;
      west_rdata_crd <= 1'b0;
      if (live_cycles >= 16) begin
        if (rsp_owed > 0 && !host_hold_rsp_credits) begin
          west_rsp_crd <= 1'b1;
          rsp_owed--;
          rsp_room++;
        end
        if (rdata_owed > 0 && !host_hold_rdata_credits) begin
          west_rdata_crd <= 1'b1;
          rdata_owed--;
          rdata_room++;
        end
      end

      // request header
      west_req_valid <= 1'b0;
      if (!host_pause && req_credits > 0 && host_queue.size() > 0 && !chance(host_req_gap)) begin
        host_request_t request;
        logic [1:0]    opcode;
        line_addr_t    addr;
        bit            memory_op;
        request   = host_queue[0];
        opcode    = request.header[1:0];
        addr      = request.header[67:22];
        memory_op = (opcode == OP_MEM_RD) || (opcode == OP_MEM_WR);
        if (!(memory_op && busy_line.exists(addr)) && outstanding.num() < 60000) begin
          logic [95:0]  header;
          expected_t    expected;
          outstanding_t entry;
          while (outstanding.exists(next_tag)) begin
            next_tag++;
          end
          header       = request.header;
          header[21:6] = next_tag;
          next_tag++;
          expected = reference.accept(header, request.data);
          if (verbose) begin
            $display("%0d host sends 0x%024h, expects opcode %0d MetaValue %0d status %0d", cycle + 1, header,
                     expected.opcode, expected.meta_value, expected.status);
          end
          entry.header   = header;
          entry.expected = expected;
          entry.accepted = cycle + 1;
          outstanding[header[21:6]] = entry;
          host_outstanding = outstanding.num();
          if (memory_op) begin
            busy_line[addr] = 1'b1;
          end
          if (expected.forwarded) begin
            forward_t forward;
            forward.opcode         = opcode;
            forward.accepted       = cycle + 1;
            forward.forwarded      = 1'b0;
            forward.east_cycle     = 0;
            forward.responded      = 1'b0;
            forward.response_cycle = 0;
            forward.dram_status    = 2'd0;
            forward.write_data     = request.data;
            forwards[addr] = forward;
            if (opcode == OP_MEM_WR) begin
              write_order.push_back(addr);
            end
          end
          if (opcode == OP_MEM_WR) begin
            host_writes_sent++;
          end
          host_queue.pop_front();
          req_credits--;
          west_req_valid <= 1'b1;
          west_req_hdr   <= header;
        end
      end

      // write data beat
      west_wdata_valid <= 1'b0;
      if (!host_pause && wdata_credits > 0 && host_beats.size() > 0 &&
          host_beat_write[0] < host_writes_sent + host_beat_ahead && !chance(host_beat_gap)) begin
        if (verbose) begin
          $display("%0d host sends beat of write %0d: %064h", cycle + 1, host_beat_write[0], host_beats[0]);
        end
        west_wdata_valid <= 1'b1;
        west_wdata_data  <= host_beats.pop_front();
        void'(host_beat_write.pop_front());
        wdata_credits--;
      end
    end
    host_held_req   = req_credits;
    host_held_wdata = wdata_credits;
    west_rsp_room   = rsp_room;
    west_rdata_room = rdata_room;
    west_rsp_owed   = rsp_owed;
    west_rdata_owed = rdata_owed;
    if (dump_now) begin
      dump();
    end
  end

  // ---------------------------------------------------------------- state for the test program
  function automatic void dump();
    foreach (outstanding[tag]) begin
      $display("  host outstanding tag 0x%04h header 0x%024h accepted %0d", tag, outstanding[tag].header, outstanding[tag].accepted);
    end
    $display("  host queue %0d, beats queued %0d, credits req %0d wdata %0d, rsp tags waiting %0d, beats waiting %0d",
             host_queue.size(), host_beats.size(), req_credits, wdata_credits, data_tags.size(), beats.size());
  endfunction

endmodule
