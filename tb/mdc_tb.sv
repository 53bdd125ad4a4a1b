// ============================================================================
// mdc_tb.sv : self-checking testbench of mdc_top
// ============================================================================

`timescale 1ns / 1ps

module mdc_tb;

  import mdc_reference_pkg::*;
  import mdc_tb_pkg::*;

  localparam logic [63:0] META_BASE_VALUE = 64'h0002_0000_0000_0000;
  localparam logic [63:0] META_BASE_OTHER = 64'h0000_C000_0000_0000;
  localparam logic [63:0] META_BASE_ODD   = 64'h0001_5A3C_9E27_1B40;
  localparam logic [63:0] META_BASE_WRAP  = 64'h000F_FE00_0000_0000;
  localparam int          LONG_WAIT       = 40000;

  // ---------------------------------------------------------------- clocks
  logic clk          = 1'b0;
  logic sensor_clk   = 1'b0;
  logic rst_n        = 1'b0;
  logic sensor_rst_n = 1'b0;
  logic host_rst_n   = 1'b0;
  logic dram_rst_n   = 1'b0;
  logic test_mode    = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      sensor_clk = ~sensor_clk;
    end
  end

  // ---------------------------------------------------------------- link wires
  logic         host_req_valid;
  logic [95:0]  host_req_hdr;
  logic         host_wdata_valid;
  logic [255:0] host_wdata_data;
  logic         dram_rsp_valid;
  logic [31:0]  dram_rsp_hdr;
  logic         dram_rdata_valid;
  logic [255:0] dram_rdata_data;

  logic         west_req_valid;
  logic [95:0]  west_req_hdr;
  logic         west_req_crd;
  logic         west_wdata_valid;
  logic [255:0] west_wdata_data;
  logic         west_wdata_crd;
  logic         west_rsp_valid;
  logic [31:0]  west_rsp_hdr;
  logic         west_rsp_crd;
  logic         west_rdata_valid;
  logic [255:0] west_rdata_data;
  logic         west_rdata_crd;
  logic         east_req_valid;
  logic [95:0]  east_req_hdr;
  logic         east_req_crd;
  logic         east_wdata_valid;
  logic [255:0] east_wdata_data;
  logic         east_wdata_crd;
  logic         east_rsp_valid;
  logic [31:0]  east_rsp_hdr;
  logic         east_rsp_crd;
  logic         east_rdata_valid;
  logic [255:0] east_rdata_data;
  logic         east_rdata_crd;
  logic [20:0]  scan_out;

  // Inputs carry random transfers while the block is held in reset, which
  // it must ignore.
  logic         junk       = 1'b0;
  logic [3:0]   junk_valid = '0;
  logic [255:0] junk_data  = '0;

  assign west_req_valid   = junk ? junk_valid[0]    : host_req_valid;
  assign west_req_hdr     = junk ? junk_data[95:0]  : host_req_hdr;
  assign west_wdata_valid = junk ? junk_valid[1]    : host_wdata_valid;
  assign west_wdata_data  = junk ? junk_data        : host_wdata_data;
  assign east_rsp_valid   = junk ? junk_valid[2]    : dram_rsp_valid;
  assign east_rsp_hdr     = junk ? junk_data[31:0]  : dram_rsp_hdr;
  assign east_rdata_valid = junk ? junk_valid[3]    : dram_rdata_valid;
  assign east_rdata_data  = junk ? ~junk_data       : dram_rdata_data;

  // ---------------------------------------------------------------- block
  mdc_top dut (
    .clk              (clk),
    .sensor_clk       (sensor_clk),
    .rst_n            (rst_n),
    .sensor_rst_n     (sensor_rst_n),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (21'd0),
    .scan_out         (scan_out),
    .west_req_valid   (west_req_valid),
    .west_req_hdr     (west_req_hdr),
    .west_req_crd     (west_req_crd),
    .west_wdata_valid (west_wdata_valid),
    .west_wdata_data  (west_wdata_data),
    .west_wdata_crd   (west_wdata_crd),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_hdr     (west_rsp_hdr),
    .west_rsp_crd     (west_rsp_crd),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_data  (west_rdata_data),
    .west_rdata_crd   (west_rdata_crd),
    .east_req_valid   (east_req_valid),
    .east_req_hdr     (east_req_hdr),
    .east_req_crd     (east_req_crd),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_data  (east_wdata_data),
    .east_wdata_crd   (east_wdata_crd),
    .east_rsp_valid   (east_rsp_valid),
    .east_rsp_hdr     (east_rsp_hdr),
    .east_rsp_crd     (east_rsp_crd),
    .east_rdata_valid (east_rdata_valid),
    .east_rdata_data  (east_rdata_data),
    .east_rdata_crd   (east_rdata_crd)
  );

  // ---------------------------------------------------------------- link partners
  mdc_host_model host (
    .clk              (clk),
    .rst_n            (host_rst_n),
    .west_req_valid   (host_req_valid),
    .west_req_hdr     (host_req_hdr),
    .west_req_crd     (west_req_crd),
    .west_wdata_valid (host_wdata_valid),
    .west_wdata_data  (host_wdata_data),
    .west_wdata_crd   (west_wdata_crd),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_hdr     (west_rsp_hdr),
    .west_rsp_crd     (west_rsp_crd),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_data  (west_rdata_data),
    .west_rdata_crd   (west_rdata_crd)
  );

  mdc_dram_model dram (
    .clk              (clk),
    .rst_n            (dram_rst_n),
    .east_req_valid   (east_req_valid),
    .east_req_hdr     (east_req_hdr),
    .east_req_crd     (east_req_crd),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_data  (east_wdata_data),
    .east_wdata_crd   (east_wdata_crd),
    .east_rsp_valid   (dram_rsp_valid),
    .east_rsp_hdr     (dram_rsp_hdr),
    .east_rsp_crd     (east_rsp_crd),
    .east_rdata_valid (dram_rdata_valid),
    .east_rdata_data  (dram_rdata_data),
    .east_rdata_crd   (east_rdata_crd)
  );

  // ---------------------------------------------------------------- cycle count, reset windows, figures
  longint block_reset_from = 0;
  longint block_reset_to   = 7;
  longint host_reset_from  = 0;
  longint host_reset_to    = 7;
  longint dram_reset_from  = 0;
  longint dram_reset_to    = 7;
  longint silent_from    = -1;
  longint silent_to      = -1;
  longint junk_from      = -1;
  longint junk_to        = -1;
  longint no_credit_to   = -1;
  longint max_cycles     = 400000;
  longint stall_limit    = 20000;

  // The count moves on the falling edge, so that every process woken by a
  // rising edge reads the number of the cycle that just ended.
  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  always @(posedge clk) begin
    rst_n      <= !(cycle + 1 >= block_reset_from && cycle + 1 <= block_reset_to);
    host_rst_n <= !(cycle + 1 >= host_reset_from && cycle + 1 <= host_reset_to);
    dram_rst_n <= !(cycle + 1 >= dram_reset_from && cycle + 1 <= dram_reset_to);

    if (cycle >= silent_from && cycle <= silent_to) begin
      if (west_req_crd || west_wdata_crd || west_rsp_valid || west_rdata_valid ||
          east_req_valid || east_wdata_valid || east_rsp_crd || east_rdata_crd) begin
        fail("the block drives a valid or a credit while rst_n holds it in reset");
      end
    end
    if (cycle > silent_to && cycle < no_credit_to) begin
      if (west_req_crd || west_wdata_crd || east_rsp_crd || east_rdata_crd) begin
        fail($sformatf("the block returns a credit %0d cycles after rst_n rose, before its sixteen-cycle delay (west_req %0d west_wdata %0d east_rsp %0d east_rdata %0d)",
                       cycle - (silent_to - 2), west_req_crd, west_wdata_crd, east_rsp_crd, east_rdata_crd));
      end
    end

    junk       <= (cycle + 1 >= junk_from) && (cycle + 1 <= junk_to);
    junk_valid <= 4'(random32());
    for (int i = 0; i < 8; i++) begin
      junk_data[32*i +: 32] <= random32();
    end

    if (verbose && (west_rsp_valid || west_rdata_valid || east_rdata_valid)) begin
      $display("%0d port west_rsp %0d 0x%08h west_rdata %0d 0x%016h east_rdata %0d 0x%016h", cycle, west_rsp_valid, west_rsp_hdr,
               west_rdata_valid, west_rdata_data[255:192], east_rdata_valid, east_rdata_data[255:192]);
    end
    if (verbose && (east_rsp_crd || east_rsp_valid || east_req_valid || !rst_n)) begin
      $display("%0d port rst_n %0d east_req %0d 0x%024h east_rsp %0d 0x%08h east_rsp_crd %0d junk %0d", cycle, rst_n,
               east_req_valid, east_req_hdr, east_rsp_valid, east_rsp_hdr, east_rsp_crd, junk);
    end
    if (window_open) begin
      window_cycles++;
      window_req_headers += int'(west_req_valid);
      window_req_beats   += int'(west_wdata_valid);
      window_rsp_headers += int'(west_rsp_valid);
      window_rsp_beats   += int'(west_rdata_valid);
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      stop_run();
    end
    if ((host_outstanding > 0 || host_queue.size() > 0) && cycle - host_last_response > stall_limit && host_live && !host_pause &&
        stop_countdown < 0) begin
      fail($sformatf("watchdog: no response for %0d cycles with %0d requests outstanding (%s)", stall_limit, host_outstanding, step));
      stop_run();
    end
  end

  // The models print their state on the next edge, then the run ends.
  int stop_countdown = -1;

  function automatic void stop_run();
    if (stop_countdown < 0) begin
      dump_now       = 1'b1;
      stop_countdown = 2;
    end
  endfunction

  always @(posedge clk) begin
    if (stop_countdown == 1) begin
      dump_now = 1'b0;
    end
    if (stop_countdown == 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (stop_countdown > 0) begin
      stop_countdown--;
    end
  end

  // ---------------------------------------------------------------- request builders
  function automatic line_addr_t host_line(int slice, int set, int tag, int field);
    return {2'b00, 28'(tag), 6'(set), 2'(slice), 8'(field)};
  endfunction

  function automatic logic [95:0] memory_header(logic [1:0] opcode, line_addr_t addr, bit update, logic [1:0] value);
    logic [95:0] header;
    header        = '0;
    header[1:0]   = opcode;
    header[3:2]   = update ? 2'd0 : 2'd3;
    header[5:4]   = value;
    header[67:22] = addr;
    return header;
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic void push(logic [95:0] header, line_t data);
    host_request_t request;
    request.header = header;
    request.data   = data;
    host_queue.push_back(request);
    if (header[1:0] == OP_MEM_WR) begin
      host_beats.push_back(data[255:0]);
      host_beat_write.push_back(host_writes_queued);
      host_beats.push_back(data[511:256]);
      host_beat_write.push_back(host_writes_queued);
      host_writes_queued++;
    end
  endfunction

  function automatic void read(line_addr_t addr, bit update = 1'b0, logic [1:0] value = 2'd0);
    push(memory_header(OP_MEM_RD, addr, update, value), '0);
  endfunction

  function automatic void write(line_addr_t addr, bit update = 1'b0, logic [1:0] value = 2'd0);
    push(memory_header(OP_MEM_WR, addr, update, value), random_line());
  endfunction

  function automatic void config_read(logic [7:0] register);
    logic [95:0] header;
    header        = '0;
    header[1:0]   = OP_CFG_RD;
    header[29:22] = register;
    push(header, '0);
  endfunction

  function automatic void config_write(logic [7:0] register, logic [63:0] value);
    logic [95:0] header;
    header        = '0;
    header[1:0]   = OP_CFG_WR;
    header[29:22] = register;
    header[95:32] = value;
    push(header, '0);
  endfunction

  // A random memory request over a pool of lines: slices in slice_mask,
  // sets 0 to sets-1, tags first_tag to first_tag+tags-1.
  function automatic void random_request(int slice_mask, int sets, int first_tag, int tags, int fields);
    int         slice;
    line_addr_t addr;
    bit         update;
    logic [1:0] value;
    logic [95:0] header;
    do begin
      slice = int'(random_below(4));
    end while (((slice_mask >> slice) & 1) == 0);
    addr   = host_line(slice, int'(random_below(sets)), first_tag + int'(random_below(tags)), int'(random_below(fields)));
    update = chance(60);
    value  = 2'(random32());
    if (chance(50)) begin
      header = memory_header(OP_MEM_RD, addr, update, value);
    end else begin
      header = memory_header(OP_MEM_WR, addr, update, value);
    end
    if (!update && chance(20)) begin
      header[3:2] = 2'd1 + 2'(random_below(2));
    end
    push(header, random_line());
  endfunction

  // ---------------------------------------------------------------- waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue(int depth);
    while (host_queue.size() > depth) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_responses();
    while (host_queue.size() > 0 || host_outstanding > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (host_queue.size() > 0 || host_beats.size() > 0 || host_outstanding > 0 || dram_pending > 0) begin
      @(posedge clk);
      waited++;
      if (waited > LONG_WAIT) begin
        fail($sformatf("drain: traffic still open after %0d cycles (%s)", LONG_WAIT, step));
        stop_run();
      end
    end
  endtask

  task automatic read_register(logic [7:0] register, output logic [63:0] value);
    int previous;
    previous = config_reads;
    config_read(register);
    while (config_reads == previous) begin
      @(posedge clk);
    end
    value = config_value;
  endtask

  task automatic write_register(logic [7:0] register, logic [63:0] value);
    int previous;
    previous = config_writes;
    config_write(register, value);
    while (config_writes == previous) begin
      @(posedge clk);
    end
  endtask

  task automatic traffic(int count, int slice_mask, int sets, int first_tag, int tags, int fields);
    for (int i = 0; i < count; i++) begin
      random_request(slice_mask, sets, first_tag, tags, fields);
      wait_queue(12);
    end
  endtask

  // ---------------------------------------------------------------- resets
  task automatic wait_live();
    int waited;
    waited = 0;
    while (!host_live || !dram_live) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("link partners did not leave reset");
        stop_run();
      end
    end
  endtask

  // rst_n low for block_cycles, the host and DRAM models released
  // host_offset and dram_offset cycles after the block.
  task automatic reset_block(int block_cycles, int host_offset, int dram_offset, bit with_sensor);
    longint start;
    longint release_block;
    longint release_host;
    longint release_dram;
    longint last;
    start         = cycle + 3;
    release_block = start + block_cycles;
    release_host  = release_block + host_offset;
    release_dram  = release_block + dram_offset;
    if (release_host < start + 4) release_host = start + 4;
    if (release_dram < start + 4) release_dram = start + 4;
    last = release_block;
    if (release_host > last) last = release_host;
    if (release_dram > last) last = release_dram;
    block_reset_from = start;
    block_reset_to   = release_block - 1;
    host_reset_from  = start;
    host_reset_to    = release_host - 1;
    dram_reset_from  = start;
    dram_reset_to    = release_dram - 1;
    silent_from      = start + 3;
    silent_to        = release_block + 2;
    junk_from        = start + 3;
    junk_to          = release_block + 1;
    no_credit_to     = release_block + 2 + 15;
    if (with_sensor) begin
      fork
        sensor_reset(4, 1'b0);
      join_none
    end
    while (cycle < start + 3) begin
      @(posedge clk);
    end

    // Every internal reset is in force here, so DRAM is settled.
    reset_window = 1'b1;
    reference.reset();
    forwards.delete();
    write_order.delete();
    meta_writes_open.delete();

    while (cycle <= last + 1) begin
      @(posedge clk);
    end
    wait_live();
    reset_window       = 1'b0;
    host_last_response = cycle;
  endtask

  int unsigned sensor_code_next = 10'h101;

  function automatic void sensor_code_change();
    sensor_code_next = (sensor_code_next * 7 + 13) % 1021 + 1;
    mdc_tsensor_stimulus::code = 10'(sensor_code_next);
    sensor_present(10'(sensor_code_next));
  endfunction

  task automatic sensor_reset(int length, bit first_read);
    @(posedge sensor_clk);
    sensor_rst_n   <= 1'b0;
    sensor_in_reset = 1'b1;
    sensor_code_change();
    repeat (length) @(posedge sensor_clk);
    sensor_rst_n <= 1'b1;
    sensor_codes_epoch.delete();
    sensor_code_change();
    sensor_release_cycle = cycle + 1;
    sensor_last_count    = 0;
    sensor_in_reset      = 1'b0;
    if (first_read) begin
      @(posedge clk);
      config_read(REG_SENSOR);
    end
  endtask

  // First access in the first cycle the host holds a credit. After rst_n
  // META_BASE is 0, so the read uses a line above the reserved region.
  task automatic start_block(bit enable, bit sensor_enable, bit first_read);
    wait_live();
    if (first_read) begin
      read(host_line(int'(random_below(4)), 3, 28'h0F0_0000 + int'(random_below(64)), int'(random_below(256))), 1'b1, 2'd2);
    end
    config_write(REG_META_BASE, META_BASE_VALUE);
    config_write(REG_CTRL, {62'd0, sensor_enable, enable});
  endtask

  task automatic check_credits();
    if (host_held_req != 8 || host_held_wdata != 8 || dram_held_rsp != 8 || dram_held_rdata != 8) begin
      fail($sformatf("idle credits: host holds %0d west_req and %0d west_wdata (expected 8 and 8), DRAM holds %0d east_rsp and %0d east_rdata (expected 8 and 8)",
                     host_held_req, host_held_wdata, dram_held_rsp, dram_held_rdata));
    end
  endtask

  // ---------------------------------------------------------------- credit audit of the send channels
  // At idle the partner holds back its returns on one channel and the block
  // gets more transfers for it than it holds credits. Exactly its credits
  // must leave before it stops, and the rest must follow once the returns
  // resume. A credit lost inside the block during the run shows here.
  localparam int AUDIT_QUIET = 100;
  localparam int AUDIT_TAG   = 28'h0A0_0000;

  string  send_channel [4] = '{"west_rsp", "west_rdata", "east_req", "east_wdata"};
  longint sent [4]         = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (west_rsp_valid)   sent[0]++;
    if (west_rdata_valid) sent[1]++;
    if (east_req_valid)   sent[2]++;
    if (east_wdata_valid) sent[3]++;
  end

  function automatic int send_room(int channel);
    case (channel)
      0:       return west_rsp_room;
      1:       return west_rdata_room;
      2:       return east_req_room;
      default: return east_wdata_room;
    endcase
  endfunction

  function automatic int send_owed(int channel);
    case (channel)
      0:       return west_rsp_owed;
      1:       return west_rdata_owed;
      2:       return east_req_owed;
      default: return east_wdata_owed;
    endcase
  endfunction

  function automatic void hold_returns(int channel, bit hold);
    case (channel)
      0:       host_hold_rsp_credits   = hold;
      1:       host_hold_rdata_credits = hold;
      2:       dram_hold_req_credits   = hold;
      default: dram_hold_wdata_credits = hold;
    endcase
  endfunction

  // No-Op writes to lines of their own, above every reserved region that
  // the bench sets, so that they go east whatever CTRL and META_BASE hold.
  function automatic void audit_write(int index);
    line_addr_t addr;
    addr = host_line(index % 4, index / 4, AUDIT_TAG, index % 256);
    if (reference.refused(addr)) begin
      fail($sformatf("credit audit line 0x%0h lies in the reserved region", addr));
    end
    write(addr);
  endfunction

  task automatic audit_channel(int channel, output int room);
    int     spent;
    int     waited;
    longint first;
    longint seen;
    longint quiet_from;
    step   = $sformatf("credit audit of %s", send_channel[channel]);
    waited = 0;
    while (send_owed(channel) > 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (send_owed(channel) > 0) begin
      fail($sformatf("%s credit audit: the partner still owes %0d returns at idle", send_channel[channel], send_owed(channel)));
    end
    room = send_room(channel);
    hold_returns(channel, 1'b1);
    first = sent[channel];

    // more transfers than credits
    case (channel)
      0: for (int k = 0; k < room + 3; k++) config_write(8'h09, 64'(k));
      1: for (int k = 0; k < room / 2 + 2; k++) config_read(REG_ID);
      2: for (int k = 0; k < room + 3; k++) audit_write(k);
      default: for (int k = 0; k < room / 2 + 2; k++) audit_write(k);
    endcase

    // stopped once the channel is quiet
    seen       = first;
    quiet_from = cycle;
    while (cycle - quiet_from < AUDIT_QUIET) begin
      @(posedge clk);
      if (sent[channel] != seen) begin
        seen       = sent[channel];
        quiet_from = cycle;
      end
    end
    spent = int'(sent[channel] - first);
    if (spent != room) begin
      fail($sformatf("%s credit audit: %0d transfers left before the block stopped, where it held %0d credits by its partner's count",
                     send_channel[channel], spent, room));
    end

    hold_returns(channel, 1'b0);
    drain();
  endtask

  task automatic audit_credits();
    string previous;
    int    request_gap;
    int    beat_gap;
    int    room [4];
    previous    = step;
    request_gap = host_req_gap;
    beat_gap    = host_beat_gap;
    drain();
    host_req_gap  = 0;
    host_beat_gap = 0;
    for (int channel = 0; channel < 4; channel++) begin
      audit_channel(channel, room[channel]);
    end
    $display("credit audit at cycle %0d: west_rsp %0d, west_rdata %0d, east_req %0d, east_wdata %0d credits",
             cycle, room[0], room[1], room[2], room[3]);
    host_req_gap  = request_gap;
    host_beat_gap = beat_gap;
    step          = previous;
  endtask

  task automatic quiet_status();
    logic [63:0] value;
    drain();
    wait_cycles(40);
    reference.quiet = 1'b1;
    read_register(REG_STATUS, value);
    reference.quiet = 1'b0;
  endtask

  task automatic finish_run();
    drain();
    quiet_status();
    wait_cycles(40);
    check_credits();
    $display("%0d responses checked, %0d east requests, %0d cycles", responses_checked, east_requests, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic poll_flush();
    logic [63:0] value;
    int          polls;
    polls = 0;
    wait_queue(0);
    while (reference.flush_running) begin
      read_register(REG_STATUS, value);
      polls++;
      if (polls > 2000) begin
        fail("FLUSH_DONE never set");
        stop_run();
      end
      wait_cycles(10);
    end
  endtask

  // ---------------------------------------------------------------- tests
  // ---------------------------------------------------------------- test: smoke
  task automatic test_smoke();
    logic [63:0] value;

    // Test mode is raised here only inside the reset, where it bypasses the
    // reset synchronizers. Functional traffic in test mode is specified only
    // for single capture cycles (run capture).
    step = "reset with test mode raised inside it";
    fork
      begin
        wait_cycles(5);
        test_mode <= 1'b1;
        wait_cycles(4);
        test_mode <= 1'b0;
      end
    join_none
    reset_block(14, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b1);
    read_register(REG_ID, value);
    for (int s = 0; s < 4; s++) begin
      read(host_line(s, 1, 5, 10));
      read(host_line(s, 1, 5, 11), 1'b1, 2'd3);
      write(host_line(s, 1, 5, 12), 1'b1, 2'd1);
      write(host_line(s, 2, 6, 0));
    end
    drain();
    for (int s = 0; s < 4; s++) begin
      read(host_line(s, 1, 5, 11));
      read(host_line(s, 1, 5, 12));
      read(host_line(s, 2, 6, 0), 1'b1, 2'd2);
    end
    drain();
    read_register(REG_CTRL, value);
  endtask

  // ---------------------------------------------------------------- test: mixed random traffic
  task automatic test_mixed();
    host_rsp_credits      = 63;
    host_rdata_credits    = 63;
    dram_req_credits      = 63;
    dram_wdata_credits    = 5;
    dram_latency_min      = 0;
    dram_latency_max      = 40;
    dram_fill_latency_min = 5;
    dram_fill_latency_max = 80;
    dram_error_percent    = 3;
    dram_beats_early      = 1;
    reset_block(6, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
    for (int phase = 0; phase < 8; phase++) begin
      host_req_gap     = (phase % 3) * 15;
      host_beat_gap    = (phase % 2) * 25;
      host_beat_ahead  = (phase % 2 == 0) ? 0 : 12;
      dram_beats_early = phase % 2;
      traffic(400, 4'hF, 4, 1, 9, 24);
      if (phase == 3) begin
        config_write(REG_CTRL, 64'd0);
      end
      if (phase == 5) begin
        config_write(REG_CTRL, 64'd1);
      end
    end
    host_req_gap  = 0;
    host_beat_gap = 0;
    drain();
    config_write(REG_FLUSH, 64'd1);
    poll_flush();
  endtask

  // ---------------------------------------------------------------- test: same line and same word bursts
  line_addr_t touched [$];

  function automatic void touch(line_addr_t addr, int kind, logic [1:0] value);
    touched.push_back(addr);
    case (kind)
      0: read(addr, 1'b1, value);
      1: write(addr, 1'b1, value);
      2: read(addr);
      default: write(addr);
    endcase
  endfunction

  task automatic read_back();
    drain();
    foreach (touched[i]) begin
      read(touched[i]);
      wait_queue(12);
    end
    touched.delete();
    drain();
  endtask

  task automatic test_hazards();
    dram_latency_min      = 2;
    dram_latency_max      = 10;
    dram_fill_latency_min = 20;
    dram_fill_latency_max = 40;
    start_block(1'b1, 1'b0, 1'b0);

    step = "two to four requests to one uncached metadata line in consecutive cycles";
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 2 + round; k++) begin
          touch(host_line(s, 5 + round, 100, (k * 67 + round) % 256), int'(random_below(4)), 2'(random32()));
        end
        wait_queue(0);
        wait_cycles(60);
      end
    end
    read_back();

    step = "four requests to one 128-bit word, first uncached then cached";
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 4; k++) begin
          touch(host_line(s, 9, 200, s * 64 + round * 8 + k), k == 3 ? 2 : k % 2, 2'(random32()));
        end
        wait_queue(0);
      end
      drain();
    end
    read_back();

    step = "eviction in the cycle after an update to the victim";
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        read(host_line(s, 10, 300 + k, 0));
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        touch(host_line(s, 10, 300 + k, 5 + k), 1, 2'(k + 1));
        read(host_line(s, 10, 310 + k, 0), 1'b1, 2'd3);
        touched.push_back(host_line(s, 10, 310 + k, 0));
        wait_queue(0);
        wait_cycles(80);
      end
    end
    read_back();

    step = "write retried while both fill buffers are busy, then a read of its line";
    dram_fill_latency_min = 300;
    dram_fill_latency_max = 300;
    for (int s = 0; s < 4; s++) begin
      read(host_line(s, 20, 400, 0));
      read(host_line(s, 21, 401, 0));
      write(host_line(s, 22, 402, 7), 1'b1, 2'(s));
      read(host_line(s, 22, 402, 7));
      touched.push_back(host_line(s, 22, 402, 7));
    end
    read_back();

    step = "write parked behind a miss, then a write to another line";
    dram_fill_latency_min = 100;
    dram_fill_latency_max = 100;
    for (int round = 0; round < 2; round++) begin
      host_beat_ahead = round * 16;
      for (int s = 0; s < 4; s++) begin
        read(host_line(s, 30, 500 + round, 0));
        touch(host_line(s, 30, 500 + round, 1), 1, 2'(s + round));
        touch(host_line((s + 1) % 4, 31, 510 + round, 2), 1, 2'(s));
        touch(host_line(s, 32, 520 + round, 3), 3, 2'd0);
        touch(host_line(s, 30, 500 + round, 4), 1, 2'(3 - s));
      end
      read_back();
    end
    host_beat_ahead = 64;

    dram_latency_min = 0;
    dram_latency_max = 0;
    case_forward();
    case_bypass();
    case_fence();
    case_write_once();
    case_flush_parked();
    case_held_beat();
    case_result_contention(8800);
  endtask

  // ---------------------------------------------------------------- protocol model traces
  // Every case takes fresh metadata lines L0 and L1 of one set in one slice.
  int         case_tag = 4000;
  line_addr_t single_fill [$];

  function automatic line_addr_t case_line(int slice, int set, int line, int field);
    return host_line(slice, set, case_tag + line, field);
  endfunction

  task automatic send_after(int gap);
    wait_queue(0);
    wait_cycles(gap);
  endtask

  task automatic check_single_fill();
    drain();
    foreach (single_fill[i]) begin
      line_addr_t line;
      line = reference.meta_line(single_fill[i]);
      if (!fills_seen.exists(line) || fills_seen[line] != 1) begin
        fail($sformatf("metadata line 0x%0h was filled %0d times in one case, expected once (%s)",
                       line, fills_seen.exists(line) ? fills_seen[line] : 0, step));
      end
    end
    single_fill.delete();
  endtask

  // forward of a line opened one stage ahead (FORWARD_RULE 0)
  task automatic case_forward();
    step = "two fields of one uncached line in consecutive lookups";
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 2;
    for (int gap = 0; gap < 3; gap++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int s = 0; s < 4; s++) begin
          int set;
          set = 34 + gap * 4 + kind;
          case_tag += 2;
          touch(case_line(s, set, 0, kind * 16 + 3), kind % 2, 2'(s + 1));
          send_after(gap);
          touch(case_line(s, set, 0, kind * 16 + ((kind % 2) ? 68 : 4)), (kind / 2) % 2, 2'(s + 2));
          single_fill.push_back(case_line(s, set, 0, 0));
          check_single_fill();
        end
      end
    end
    read_back();
  endtask

  // bypass of the word written in S6 (BYPASS_RULE 1)
  task automatic case_bypass();
    step = "updates to one cached word a few cycles apart";
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 4;
    for (int gap = 0; gap < 5; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int s = 0; s < 4; s++) begin
          int set;
          int word;
          set  = 48 + gap * 2 + kind;
          word = (gap + s) % 4;
          case_tag += 2;
          read(case_line(s, set, 0, 255 - word * 64));
          drain();
          touch(case_line(s, set, 0, word * 64 + 5), kind, 2'(gap + 1));
          send_after(gap);
          touch(case_line(s, set, 0, word * 64 + 6), 0, 2'(gap + 2));
          touch(case_line(s, set, 0, word * 64 + 7), kind, 2'(gap + 3));
          read(case_line(s, set, 0, word * 64 + 5));
          wait_queue(0);
        end
      end
    end
    read_back();
  endtask

  // replay fence (FENCE_RULE 0)
  // R is sent before W's miss reaches dispatch. With one fill buffer R is
  // answered long before the install, so the window stays closed here.
  task automatic case_fence();
    step = "a lookup still in the slice queue while its line installs";
    for (int latency = 0; latency < 3; latency++) begin
      for (int gap = 0; gap < 3; gap++) begin
        for (int s = 0; s < 4; s++) begin
          int set;
          set = 11 + latency * 3 + gap;
          dram_fill_latency_min = latency;
          dram_fill_latency_max = latency;
          case_tag += 2;
          touch(case_line(s, set, 0, 7), 1, 2'(gap + 1));
          touch(case_line(s, set, 1, 9), 0, 2'(s));
          send_after(gap);
          touch(case_line(s, set, 0, 200), 2, 2'd0);
          touch(case_line(s, set, 0, 7), 0, 2'(latency));
          single_fill.push_back(case_line(s, set, 0, 0));
          single_fill.push_back(case_line(s, set, 1, 0));
          check_single_fill();
        end
      end
    end
    read_back();
  endtask

  // write east once (WRITE_RULE 0)
  task automatic case_write_once();
    step = "writes with update that miss, are held and are retried";
    for (int latency = 0; latency < 4; latency++) begin
      for (int s = 0; s < 4; s++) begin
        int set;
        set = 23 + latency;
        dram_fill_latency_min = latency * 6;
        dram_fill_latency_max = latency * 6;
        case_tag += 2;
        touch(case_line(s, set, 0, 1), 1, 2'(s));
        touch(case_line(s, set, 0, 2), 1, 2'(s + 1));
        touch(case_line(s, set, 1, 3), 1, 2'(s + 2));
        touch(case_line(s, set, 1, 4), 3, 2'd0);
        touch(case_line(s, set, 0, 1), 1, 2'(s + 3));
        single_fill.push_back(case_line(s, set, 0, 0));
        single_fill.push_back(case_line(s, set, 1, 0));
        check_single_fill();
      end
    end
    read_back();
  endtask

  // flush behind a parked update (FLUSH_RULE 0)
  task automatic case_flush_parked();
    step = "flush right after a write with update that misses";
    dram_fill_latency_min = 30;
    dram_fill_latency_max = 30;
    for (int gap = 0; gap < 6; gap++) begin
      case_tag += 2;
      write(case_line(gap % 4, 60, 0, gap), 1'b1, 2'(gap + 1));
      if (gap == 5) begin
        wait_responses();
      end else begin
        send_after(gap);
      end
      config_write(REG_FLUSH, 64'd1);
      poll_flush();
      drain();
    end
  endtask

  // Two misses of one slice fill one after the other while DRAM holds the
  // second beat of each response back for 0, 8 or 16 cycles. Reads of both
  // halves of both lines then show whether each install waited for its own
  // two beats.
  task automatic case_held_beat();
    step = "fills whose second beat arrives late";
    dram_fill_latency_min = 4;
    dram_fill_latency_max = 4;
    for (int hold = 0; hold < 3; hold++) begin
      dram_beat_hold = 8 * hold;
      for (int s = 0; s < 4; s++) begin
        line_addr_t first;
        line_addr_t second;
        case_tag += 2;
        first  = case_line(s, 27 + hold, 0, 5);
        second = case_line(s, 27 + hold, 1, 200);
        read(first, 1'b1, 2'(hold + 1));
        write(second, 1'b1, 2'(s));
        drain();
        for (int f = 0; f < 4; f++) begin
          read(case_line(s, 27 + hold, 0, 64 * f + 7 + hold));
          read(case_line(s, 27 + hold, 1, 64 * f + 9 + s));
        end
        read(first);
        read(second);
        drain();
      end
    end
    dram_beat_hold = 0;
  endtask

  // retry order (RETRY_RULE 3 to 0)
  // U holds the fill buffer, and the spacing moves its install in between
  // W1 and W2, so that W1's retry replay leaves while W2 is still in the
  // slice queue. Hits in another set hold W2 back a cycle each. A read of the
  // same field as W2 can only follow its completion.
  task automatic case_retry_order();
    step = "retried writes followed by reads of their line";
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 0;
    for (int s = 0; s < 4; s++) begin
      read(host_line(s, 52, 4900, 0));
    end
    drain();
    for (int hits = 0; hits < 4; hits += 2) begin
      for (int spacing = 10; spacing < 28; spacing++) begin
        for (int s = 0; s < 4; s++) begin
          int set;
          set = 53 + (hits * 18 + spacing) % 11;
          case_tag += 2;
          touch(case_line(s, set, 0, 0), 0, 2'(spacing));
          send_after(spacing);
          touch(case_line(s, set, 1, 10), 1, 2'(s + 1));
          for (int k = 0; k < hits; k++) begin
            touch(host_line(s, 52, 4900, 64 * k + spacing), 0, 2'(k + s));
          end
          touch(case_line(s, set, 1, 20), 1, 2'(s + 2));
          touch(case_line(s, set, 1, 30), 0, 2'(s + 3));
          touch(case_line(s, set, 1, 20), 0, 2'(hits));
          touch(case_line(s, set, 1, 10), 2, 2'd0);
          single_fill.push_back(case_line(s, set, 0, 0));
          single_fill.push_back(case_line(s, set, 1, 0));
          check_single_fill();
        end
      end
    end
    read_back();
  endtask

  // held list ahead of parked list (LIST_RULE 0)
  // W2 is sent before W1's miss reaches dispatch and R after it, so R is
  // parked before W2 is answered HELD.
  task automatic case_list_order();
    step = "held and parked requests on one missed line";
    for (int latency = 0; latency < 3; latency++) begin
      for (int gap = 0; gap < 6; gap++) begin
        for (int s = 0; s < 4; s++) begin
          int set;
          set = 53 + (latency * 6 + gap) % 11;
          dram_fill_latency_min = latency * 4;
          dram_fill_latency_max = latency * 4;
          case_tag += 2;
          touch(case_line(s, set, 0, 40), 1, 2'(s));
          touch(case_line(s, set, 0, 41), 1, 2'(s + 1));
          send_after(gap);
          touch(case_line(s, set, 0, 42), 0, 2'(s + 2));
          touch(case_line(s, set, 0, 41), 0, 2'(latency));
          touch(case_line(s, set, 0, 40), 2, 2'd0);
          single_fill.push_back(case_line(s, set, 0, 0));
          check_single_fill();
        end
      end
    end
    read_back();
  endtask

  // ---------------------------------------------------------------- test: many misses per slice
  task automatic test_misses();
    dram_latency_min      = 2;
    dram_latency_max      = 20;
    dram_fill_latency_min = 150;
    dram_fill_latency_max = 300;
    start_block(1'b1, 1'b0, 1'b0);

    dram_latency_min = 0;
    dram_latency_max = 0;
    case_retry_order();
    case_list_order();
    dram_latency_min      = 2;
    dram_latency_max      = 20;
    dram_fill_latency_min = 150;
    dram_fill_latency_max = 300;

    step = "six misses per slice in one set, with requests parked on each line";
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 4; s++) begin
        touch(host_line(s, 40, 600 + t, t), 0, 2'(t + s));
      end
    end
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 4; s++) begin
        touch(host_line(s, 40, 600 + t, 100 + t), 1, 2'(t));
        touch(host_line(s, 40, 600 + t, 200 + t), 2, 2'd0);
      end
    end
    read_back();

    step = "six misses per slice across sets";
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 4; s++) begin
        touch(host_line(s, 41 + t, 650, t), t % 2, 2'(t + s + 1));
      end
    end
    for (int t = 0; t < 6; t++) begin
      for (int s = 0; s < 4; s++) begin
        touch(host_line(s, 41 + t, 650, 50 + t), 2, 2'd0);
      end
    end
    read_back();

    step = "one slice alone, more misses than fill buffers and pending lines";
    for (int t = 0; t < 10; t++) begin
      touch(host_line(2, 50 + t % 3, 660 + t, t), t % 3 == 0 ? 1 : 0, 2'(t));
    end
    read_back();

    dram_fill_latency_min = 20;
    dram_fill_latency_max = 200;
    traffic(1500, 4'hF, 8, 700, 12, 8);
    drain();

    dram_latency_min = 0;
    dram_latency_max = 4;
    case_hit_after_miss(7400);
    case_pinned_way(7500);
    case_install_before_replay(8200);
    case_held_at_last_replay(8400);
  endtask

  // ---------------------------------------------------------------- fill events seen by DRAM
  function automatic bit fill_requested(line_addr_t addr);
    return fills_seen.exists(reference.meta_line(addr));
  endfunction

  function automatic bit fill_returned(line_addr_t addr);
    return fills_answered.exists(reference.meta_line(addr));
  endfunction

  task automatic wait_fill_request(line_addr_t addr);
    int waited;
    waited = 0;
    while (!fill_requested(addr)) begin
      @(posedge clk);
      waited++;
      if (waited > LONG_WAIT) begin
        fail($sformatf("no fill of host line 0x%0h after %0d cycles (%s)", addr, LONG_WAIT, step));
        stop_run();
      end
    end
  endtask

  task automatic wait_fill_return(line_addr_t addr);
    int waited;
    waited = 0;
    while (!fill_returned(addr)) begin
      @(posedge clk);
      waited++;
      if (waited > LONG_WAIT) begin
        fail($sformatf("the fill of host line 0x%0h never returned (%s)", addr, step));
        stop_run();
      end
    end
  endtask

  // ---------------------------------------------------------------- replay blocker
  // A miss with 109 writes parked behind it, or writes - 1 when given.
  // Returns once its fill is back, so that its replays hold the replay
  // engine for the next 250 cycles or so. The writes left east when they
  // were parked, so the replays send nothing east. The fill latency is left
  // at 0.
  task automatic start_blocker(line_addr_t blocker, int writes = 110);
    dram_fill_latency_min = 150;
    dram_fill_latency_max = 150;
    read(blocker, 1'b1, 2'd1);
    for (int f = 1; f < writes; f++) begin
      write({blocker[45:8], 8'(f)}, 1'b1, 2'(f));
    end
    wait_fill_return(blocker);
    wait_cycles(10);
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 0;
  endtask

  // ---------------------------------------------------------------- install before replay
  // Line A misses into a full set and installs while the blocker holds its
  // replay back, and miss B to the same set follows at once. B's victim then
  // follows from the pseudo-LRU bits that A's install left, and every line
  // of the set is dirty, so the writebacks show it. A is set up to take way
  // 2 or 3, in four sets of slice 0.
  task automatic case_install_before_replay(int first_tag);
    step = "a second install into a set before the replay of the first";
    shadow_clear();
    for (int variant = 0; variant < 4; variant++) begin
      int         way;
      int         set;
      int         tag;
      line_addr_t addr;
      way = 2 + variant % 2;
      set = (variant == 0) ? 47 : 36 + variant;
      tag = first_tag + 16 * variant;
      dram_fill_latency_min = 2;
      dram_fill_latency_max = 2;
      for (int k = 0; k < 4; k++) begin
        addr = host_line(0, set, tag + k, k);
        shadow_access(addr, 1'b1);
        read(addr, 1'b1, 2'(k));
        drain();
      end
      addr = host_line(0, set, tag + (way ^ 1), 40);
      shadow_access(addr, 1'b0);
      read(addr);
      drain();
      addr = host_line(0, set, tag + (way ^ 2), 41);
      shadow_access(addr, 1'b0);
      read(addr);
      drain();
      start_blocker(host_line(2, 50 + variant, tag + 8, 0));
      addr = host_line(0, set, tag + 4, 50);
      shadow_access(addr, 1'b1);
      write(addr, 1'b1, 2'(way));
      addr = host_line(0, set, tag + 5, 51);
      shadow_access(addr, 1'b1);
      read(addr, 1'b1, 2'd2);
      drain();
    end
    shadow_check();
  endtask

  // ---------------------------------------------------------------- HELD answer at the last held replay
  // Line Q of slice 2 and three more requests to it hold the lowest four
  // stall entries, so the requests that follow take entries 4 to 7. Lines X
  // and Y of slice 3 then install and stay pending while the blocker of
  // slice 0 holds the replay engine, so line B takes pending line 2. Y and
  // the first requests to B are retried while X fills, and B's first
  // request opens its fill from the retry list. The request retried behind
  // it is replayed once B has installed, is answered HELD and joins B's
  // held list. Q's replays take the engine ahead of B's, and Q's fill
  // latency moves Q's install from about 18 cycles before B's install to 5
  // after it, so that in some rounds the HELD answer comes in the cycle in
  // which B's held list pops its only entry.
  task automatic case_held_at_last_replay(int first_tag);
    step = "a request answered HELD in the cycle of the last held replay of its line";
    for (int round = 0; round < 24; round++) begin
      int         tag;
      line_addr_t line_q;
      tag    = first_tag + 8 * round;
      line_q = host_line(2, 55, tag + 4, 0);
      dram_fill_latency_min = 250 + round;
      dram_fill_latency_max = 250 + round;
      touch(line_q, 0, 2'(round));
      for (int k = 1; k < 4; k++) begin
        touch(host_line(2, 55, tag + 4, 40 * k), k % 2, 2'(k));
      end
      wait_fill_request(line_q);
      start_blocker(host_line(0, 56, tag, 0), 40);
      wait_cycles(20);
      touch(host_line(3, 57, tag + 1, 0), 0, 2'(round));
      touch(host_line(3, 58, tag + 2, 0), 1, 2'(round + 1));
      for (int k = 0; k < 4; k++) begin
        touch(host_line(3, 59, tag + 3, 16 * k + round), k % 2, 2'(k + round));
      end
      drain();
    end
    read_back();
  endtask

  // Hits while other lines of their slice pend, and while the blocker's
  // replays take dispatch every other cycle, may wait a cycle there and a
  // cycle behind the hit ahead of them. Each is sent once the hazard table
  // holds the line of the miss ahead of it, since a new request waits at
  // dispatch until then.
  task automatic check_hit_latency(line_addr_t hits [3], int slack);
    foreach (hits[i]) begin
      while (!east_latency.exists(hits[i]) && host_queue.size() + host_outstanding > 0) begin
        @(posedge clk);
      end
      if (!east_latency.exists(hits[i])) begin
        fail($sformatf("the hit to host line 0x%0h never left east (%s)", hits[i], step));
      end else if (east_latency[hits[i]] > 8 + slack) begin
        fail($sformatf("a hit to host line 0x%0h took %0d cycles west to east, the bound is 8 and %0d more here (%s)",
                       hits[i], east_latency[hits[i]], slack, step));
      end
    end
  endtask

  // ---------------------------------------------------------------- pinned way
  // Line C of another slice misses with a long list of requests parked
  // behind it, and its replays hold the replay engine for about 250 cycles
  // after it installs. The slice under test keeps one fill open, so lines
  // of other sets and then line A miss and install one after another in
  // that time, each pinned with its replay still to come, and A takes
  // pending line 0, 1 or 2. Two hits then point the pseudo-LRU bits of A's
  // set at A's way, and miss B to that set must choose another victim. A
  // victim that took A would fill A twice. A third hit, to the way that
  // neither A nor B replaces, follows B, and none of the hits may wait for
  // the pending lines of its slice.
  task automatic case_pinned_way(int first_tag);
    step = "a miss to a set whose pseudo-LRU way holds an installed line not yet replayed";
    for (int s = 0; s < 4; s++) begin
      for (int variant = 0; variant < (s == 0 ? 9 : 3); variant++) begin
        int         extra;
        int         way;
        int         set;
        int         other;
        int         tag;
        line_addr_t blocker;
        line_addr_t line_a;
        line_addr_t line_b;
        line_addr_t hits [3];
        extra = variant % 3;
        way   = (s == 0) ? 1 + variant / 3 : 1 + (s + variant) % 3;
        set   = 12 + variant % 4 + 8 * (variant / 4);
        other = (s + 1) % 4;
        tag   = first_tag + 16 * (4 * variant + s);

        // full set, way k holding line k, then the pseudo-LRU bits at the way
        dram_fill_latency_min = 2;
        dram_fill_latency_max = 2;
        for (int k = 0; k < 4; k++) begin
          read(host_line(s, set, tag + k, k), 1'b1, 2'(k + 1));
          drain();
        end
        read(host_line(s, set, tag + (way ^ 1), 40));
        drain();
        read(host_line(s, set, tag + (way ^ 2), 41));
        drain();

        blocker = host_line(other, 40 + variant, tag + 8, 0);
        start_blocker(blocker);

        // lines of other sets, then A, while the blocker's replays run
        dram_fill_latency_min = 0;
        dram_fill_latency_max = 0;
        for (int e = 0; e < extra; e++) begin
          read(host_line(s, 48 + e, tag + 9 + e, 0), 1'b1, 2'(e));
        end
        line_a = host_line(s, set, tag + 4, 50);
        write(line_a, 1'b1, 2'(way));
        wait_fill_return(line_a);
        wait_cycles(16);
        hits[0] = host_line(s, set, tag + (way ^ 1), 42);
        hits[1] = host_line(s, set, tag + (way ^ 2), 43);
        hits[2] = host_line(s, set, tag + way % 3 + 1, 44);
        read(hits[0]);
        read(hits[1]);
        line_b = host_line(s, set, tag + 5, 51);
        read(line_b, 1'b1, 2'd3);
        wait_fill_request(line_b);
        wait_cycles(8);
        read(hits[2]);
        check_hit_latency(hits, 2);
        single_fill.push_back(line_a);
        single_fill.push_back(line_b);
        single_fill.push_back(blocker);
        check_single_fill();
      end
    end
  endtask

  // ---------------------------------------------------------------- hit behind a miss
  // A hit that follows one or two misses of other lines of its slice in the
  // next cycles does not wait for their fills. The fill headers of those
  // misses are the only other headers that can be ready for east_req, so the
  // hit leaves within the bound for a hit plus one cycle for each.
  task automatic case_hit_after_miss(int first_tag);
    step = "a hit in the cycle after misses of other lines of the same slice";
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 0;
    for (int s = 0; s < 4; s++) begin
      read(host_line(s, 30, first_tag, 0));
    end
    drain();
    dram_fill_latency_min = 200;
    dram_fill_latency_max = 200;
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 4; s++) begin
        line_addr_t hit;
        int         misses;
        misses = 1 + round % 2;
        hit    = host_line(s, 30, first_tag, 1 + 4 * round + s);
        wait_cycles(20);
        for (int m = 0; m < misses; m++) begin
          read(host_line(s, 31 + m, first_tag + 1 + round, s), round >= 2, 2'(s));
        end
        read(hit, round == 3, 2'(s));
        while (!east_latency.exists(hit) && host_queue.size() + host_outstanding > 0) begin
          @(posedge clk);
        end
        if (!east_latency.exists(hit)) begin
          fail($sformatf("the hit to host line 0x%0h never left east (%s)", hit, step));
        end else if (east_latency[hit] > 8 + misses) begin
          fail($sformatf("a hit behind %0d misses of slice %0d took %0d cycles west to east, the bound is 8 and one more for each fill header",
                         misses, s, east_latency[hit]));
        end
      end
      drain();
    end
  endtask

  // ---------------------------------------------------------------- result queue under contention
  // Slice 2 installs a fill while misses of its own wait in its input
  // queue, and misses of slices 3, 0 and 1 follow them. The results of all
  // four slices that are not HIT then reach dispatch together and take the
  // single list write port in turn, so the result queue of slice 2 holds
  // more than one result when the next arrives. The delay moves the install
  // across the burst.
  task automatic case_result_contention(int first_tag);
    int others [3] = '{3, 0, 1};
    step = "results of four slices that are not HIT in the same cycles behind an install";
    dram_latency_min      = 0;
    dram_latency_max      = 0;
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 0;
    for (int delay = 0; delay < 24; delay++) begin
      int tag;
      tag = first_tag + 16 * delay;
      touch(host_line(2, 40, tag, 0), 0, 2'(delay));
      send_after(delay);
      for (int k = 0; k < 3; k++) begin
        touch(host_line(2, 41 + k, tag + 1 + k, k), k % 2, 2'(k + delay));
      end
      for (int k = 0; k < 6; k++) begin
        touch(host_line(others[k % 3], 44 + k / 3, tag + 4 + k, k), (k + 1) % 2, 2'(k + delay));
      end
      drain();
    end
    read_back();
  endtask

  // ---------------------------------------------------------------- test: writes under starved east credits, long miss
  task automatic test_writes();
    dram_latency_min      = 1;
    dram_latency_max      = 12;
    dram_fill_latency_min = 10;
    dram_fill_latency_max = 40;
    dram_wdata_credits    = 8;
    dram_req_credits      = 8;
    reset_block(6, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
    for (int s = 0; s < 4; s++) begin
      for (int m = 0; m < 4; m++) begin
        read(host_line(s, m, 800, 0));
      end
    end
    drain();

    step = "write bursts with a write miss in them while east credits are held back";
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          wait_cycles(6);
          dram_hold_req_credits   = (round % 2 == 0);
          dram_hold_wdata_credits = 1'b1;
          wait_cycles(300);
          dram_hold_req_credits   = 1'b0;
          dram_hold_wdata_credits = 1'b0;
        end
      join_none
      for (int k = 0; k < 24; k++) begin
        if (k == 5 || k == 13 || k == 20) begin
          touch(host_line(k % 4, 8 + round, 820 + k, k), 1, 2'(k));
        end else begin
          touch(host_line(k % 4, k % 4, 800, 10 + k + round * 24), k % 7 == 0 ? 0 : 1, 2'(k + round));
        end
      end
      wait_cycles(320);
      read_back();
    end

    // Every read but the first is parked, so the stall buffer fills and
    // dispatch must wait with all its entries in use.
    step = "a full stall buffer behind one long miss";
    dram_fill_latency_min = 900;
    dram_fill_latency_max = 900;
    touch(host_line(1, 61, 860, 0), 0, 2'd1);
    for (int f = 1; f < 160; f++) begin
      touch(host_line(1, 61, 860, f), f % 3 == 0 ? 0 : 2, 2'(f));
      wait_queue(12);
    end
    read_back();

    step = "a long miss with continuous hits behind it";
    dram_fill_latency_min = 700;
    dram_fill_latency_max = 700;
    begin
      longint issued;
      touch(host_line(0, 60, 850, 0), 0, 2'd3);
      wait_queue(0);
      issued = cycle;
      for (int k = 0; k < 400; k++) begin
        touch(host_line(k % 4, (k / 4) % 4, 800, 100 + k / 16), k % 2, 2'(k));
        wait_queue(8);
      end
      drain_hits(issued + 680);
    end
    read_back();

    case_outstanding_full(7000);
    case_read_queue_full(7010);
  endtask

  // DRAM answers host requests after 600 cycles, so hits and writes fill
  // every entry of the outstanding table and the requests behind them wait
  // at dispatch.
  task automatic case_outstanding_full(int first_tag);
    step = "more host requests east than the outstanding table holds";
    dram_latency_min = 0;
    dram_latency_max = 0;
    for (int s = 0; s < 4; s++) begin
      read(host_line(s, 62, first_tag, 0));
    end
    drain();
    dram_latency_min = 600;
    dram_latency_max = 600;
    dram_open_most   = 0;
    for (int k = 0; k < 200; k++) begin
      int s;
      s = k % 4;
      if (k % 3 == 2) begin
        write(host_line(s, 63, first_tag + 1, k / 4));
      end else begin
        read(host_line(s, 62, first_tag, 1 + k / 4), k % 3 == 1, 2'(k));
      end
    end
    drain();
    dram_latency_min = 1;
    dram_latency_max = 12;
    $display("outstanding table: %0d requests open east at most", dram_open_most);
    if (dram_open_most < 128) begin
      fail($sformatf("only %0d requests were open east at once, the case needs all 128 entries of the outstanding table", dram_open_most));
    end
  endtask

  // East request credits are held back while reads that hit in slice 0 keep
  // coming, so its read queue fills and dispatch waits. One more read before
  // each round moves the queue's write position, so the queue is full at
  // every position in turn.
  task automatic case_read_queue_full(int first_tag);
    step = "a full read queue while east request credits are held back";
    dram_latency_min = 0;
    dram_latency_max = 4;
    read(host_line(0, 61, first_tag, 0));
    drain();
    for (int round = 0; round < 8; round++) begin
      read(host_line(0, 61, first_tag, 1 + round));
      drain();
      dram_hold_req_credits = 1'b1;
      for (int k = 0; k < 24; k++) begin
        read(host_line(0, 61, first_tag, 16 + 24 * round + k), k % 4 == 3, 2'(k));
      end
      wait_cycles(150);
      dram_hold_req_credits = 1'b0;
      drain();
    end
  endtask

  // Every request but the long miss must complete while its fill is open.
  task automatic drain_hits(longint deadline);
    while (cycle < deadline && (host_queue.size() > 0 || host_outstanding > 1)) begin
      @(posedge clk);
    end
    if (host_queue.size() > 0 || host_outstanding > 1) begin
      fail($sformatf("traffic behind a long miss stalled: %0d queued and %0d outstanding after %0d cycles",
                     host_queue.size(), host_outstanding, deadline));
    end
  endtask

  // ---------------------------------------------------------------- test: credits
  task automatic test_credits();
    int evictions;
    dram_latency_min      = 0;
    dram_latency_max      = 16;
    dram_fill_latency_min = 4;
    dram_fill_latency_max = 40;

    step = "one or two credits on every channel the block sends on";
    host_rsp_credits   = 1;
    host_rdata_credits = 2;
    dram_req_credits   = 1;
    dram_wdata_credits = 2;
    reset_block(5, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
    traffic(300, 4'hF, 4, 900, 6, 16);
    audit_credits();

    step = "the most credits on every channel, each starved in turn";
    host_rsp_credits   = 63;
    host_rdata_credits = 63;
    dram_req_credits   = 63;
    dram_wdata_credits = 63;
    reset_block(5, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
    for (int channel = 0; channel < 5; channel++) begin
      fork
        begin
          wait_cycles(100);
          case (channel)
            0: host_hold_rsp_credits   = 1'b1;
            1: host_hold_rdata_credits = 1'b1;
            2: dram_hold_req_credits   = 1'b1;
            3: dram_hold_wdata_credits = 1'b1;
            default: dram_hold_responses = 1'b1;
          endcase
          wait_cycles(400);
          host_hold_rsp_credits   = 1'b0;
          host_hold_rdata_credits = 1'b0;
          dram_hold_req_credits   = 1'b0;
          dram_hold_wdata_credits = 1'b0;
          dram_hold_responses     = 1'b0;
        end
      join_none
      traffic(500, 4'hF, 4, 900, 6, 16);
      drain();
    end
    audit_credits();

    step = "dirty victim missed again while east write data credits are held";
    dram_wdata_credits = 2;
    reset_block(5, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
    evictions = 0;
    for (int round = 0; round < 8; round++) begin
      int         s;
      int         set;
      line_addr_t victim;
      s      = round % 4;
      set    = 50 + round;
      victim = host_line(s, set, 1000, 1);
      touch(victim, 1, 2'(round + 1));
      touch(host_line(s, set, 1000, 2), 0, 2'(round + 2));
      drain();
      for (int k = 1; k < 4; k++) begin
        read(host_line(s, set, 1000 + k, 0));
      end
      drain();

      // The host write takes the last east data credits, so the victim's
      // writeback beats wait while its line is missed again.
      dram_hold_wdata_credits = 1'b1;
      write(host_line((s + 1) % 4, 0, 1090, round));
      read(host_line(s, set, 1004, 0), 1'b1, 2'd1);
      wait_responses();
      touch(host_line(s, set, 1000, 3), 2, 2'd0);
      wait_cycles(200);
      dram_hold_wdata_credits = 1'b0;
      read_back();
      if (writebacks_seen.exists(reference.meta_line(victim)) && writebacks_seen[reference.meta_line(victim)] > 0) begin
        evictions++;
      end
    end
    $display("dirty victim evicted and missed again in %0d of 8 rounds", evictions);
    if (evictions == 0) begin
      fail("no round evicted the dirty pseudo-least recently used line");
    end
  endtask

  // ---------------------------------------------------------------- test: one credit on west_rdata
  function automatic line_addr_t refused_line();
    if (chance(50)) begin
      return {2'(1 + random_below(3)), 44'(random32())};
    end
    return reference.meta_base + line_addr_t'(random32());
  endfunction

  // A request answered by the block itself: a configuration read or a
  // refused read, or a refused write when writes is set
  function automatic void local_request(bit writes);
    logic [7:0] registers [5] = '{REG_ID, REG_CTRL, REG_META_BASE, REG_STATUS, 8'h06};
    if (writes) begin
      write(refused_line(), 1'b1, 2'(random32()));
    end else if (chance(60)) begin
      config_read(registers[random_below(5)]);
    end else begin
      read(refused_line(), 1'b1, 2'(random32()));
    end
  endfunction

  task automatic traffic_local(int count, int local_percent, int first_tag, bit writes);
    for (int i = 0; i < count; i++) begin
      if (chance(local_percent)) begin
        local_request(writes);
      end else begin
        random_request(4'hF, 4, first_tag, 6, 16);
      end
      wait_queue(12);
    end
  endtask

  // The host holds one read data credit and returns it as each beat
  // arrives. A hang stops the run at the shortened watchdog.
  task automatic test_rdata_credit();
    logic [63:0] value;
    dram_latency_min      = 0;
    dram_latency_max      = 12;
    dram_fill_latency_min = 4;
    dram_fill_latency_max = 40;
    host_rsp_credits      = 63;
    host_rdata_credits    = 1;
    stall_limit           = 2000;

    step = "one west_rdata credit, a configuration read in the first cycle";
    reset_block(5, 0, 0, 1'b0);
    read_register(REG_ID, value);

    step = "one west_rdata credit, DRAM read data and local data responses mixed";
    start_block(1'b1, 1'b0, 1'b0);
    traffic_local(800, 25, 7100, 1'b0);
    drain();

    step = "one west_rdata credit, configuration reads right behind read misses";
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < 4; s++) begin
        read(host_line(s, 20 + round % 4, 7200 + round, s), round % 2 == 1, 2'(round));
      end
      for (int k = 0; k < 3; k++) begin
        local_request(1'b0);
      end
      read(host_line(round % 4, 20, 7200, 40 + round));
      drain();
    end
    stall_limit = 20000;
  endtask

  // ---------------------------------------------------------------- test: one credit on east_wdata
  // DRAM holds one write data credit and returns it as each beat arrives.
  // Host writes, dirty victims and a flush then send every beat alone, and
  // the beats of refused writes are taken and dropped between them.
  task automatic test_wdata_credit();
    dram_latency_min      = 0;
    dram_latency_max      = 12;
    dram_fill_latency_min = 4;
    dram_fill_latency_max = 40;
    host_rsp_credits      = 63;
    host_rdata_credits    = 63;
    dram_req_credits      = 63;
    dram_wdata_credits    = 1;
    dram_wdata_on_arrival = 1'b1;
    stall_limit           = 2000;

    step = "one east_wdata credit, a No-Op write first";
    reset_block(5, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
    write(host_line(0, 1, 7300, 0));
    wait_responses();

    step = "one east_wdata credit, host writes and refused writes under traffic";
    traffic_local(400, 15, 7310, 1'b1);
    drain();

    dram_latency_max      = 4;
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 12;
    case_state_by_set(4, 7400);
    stall_limit = 20000;
  endtask

  // ---------------------------------------------------------------- test: flush
  task automatic test_flush();
    logic [63:0] value;
    dram_latency_min      = 0;
    dram_latency_max      = 20;
    dram_fill_latency_min = 30;
    dram_fill_latency_max = 200;
    start_block(1'b1, 1'b0, 1'b0);

    step = "flush under traffic, right after a write parked behind a miss";
    traffic(700, 4'hF, 6, 1100, 8, 16);
    read(host_line(1, 60, 1200, 0));
    write(host_line(1, 60, 1200, 1), 1'b1, 2'd2);
    config_write(REG_FLUSH, 64'd1);
    config_write(REG_FLUSH, 64'd1);
    config_read(REG_STATUS);
    traffic(200, 4'hF, 6, 1300, 4, 16);
    poll_flush();
    drain();

    step = "a quiet flush empties the cache";
    write_register(REG_FLUSH, 64'd0);
    config_write(REG_FLUSH, 64'd1);
    poll_flush();
    quiet_status();

    step = "META_BASE refused while lines are valid, accepted once flushed";
    read(host_line(0, 3, 1400, 0));
    drain();
    write_register(REG_CTRL, 64'd0);
    write_register(REG_META_BASE, META_BASE_OTHER);
    read_register(REG_META_BASE, value);
    config_write(REG_FLUSH, 64'd1);
    poll_flush();
    write_register(REG_META_BASE, META_BASE_OTHER);
    read_register(REG_META_BASE, value);
    write_register(REG_CTRL, 64'd1);
    traffic(400, 4'hF, 4, 1400, 6, 16);
    drain();
    config_write(REG_FLUSH, 64'd1);
    poll_flush();

    dram_latency_min      = 0;
    dram_latency_max      = 4;
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 12;
    case_state_by_set(20, 6000);
  endtask

  // ---------------------------------------------------------------- shadow of the replacement rule
  // With one request per set in flight no pending line pins a way, so the
  // victim follows from the rule alone: the first invalid way, else the
  // pseudo-LRU way. The shadow gives the writebacks that each miss and each
  // flush must send. The way itself is never compared.
  typedef struct {
    bit         valid [4];
    bit         dirty [4];
    line_addr_t line  [4];
    bit   [2:0] tree;
  } way_state_t;

  way_state_t way_state [4][64];
  int         writebacks_expected [line_addr_t];
  int         writebacks_base     [line_addr_t];

  function automatic void shadow_clear();
    foreach (way_state[s, set]) begin
      for (int k = 0; k < 4; k++) begin
        way_state[s][set].valid[k] = 1'b0;
        way_state[s][set].dirty[k] = 1'b0;
      end
      way_state[s][set].tree = '0;
    end
  endfunction

  function automatic void shadow_touch(int slice, int set, int way);
    way_state[slice][set].tree[0] = (way < 2);
    if (way < 2) begin
      way_state[slice][set].tree[1] = (way == 0);
    end else begin
      way_state[slice][set].tree[2] = (way == 2);
    end
  endfunction

  function automatic void shadow_access(line_addr_t addr, bit update);
    line_addr_t line;
    int         slice;
    int         set;
    int         way;
    line  = reference.meta_line(addr);
    slice = int'(addr[9:8]);
    set   = int'(addr[15:10]);
    if (!writebacks_expected.exists(line)) begin
      writebacks_expected[line] = 0;
      writebacks_base[line]     = writebacks_seen.exists(line) ? writebacks_seen[line] : 0;
    end
    way = -1;
    for (int k = 0; k < 4; k++) begin
      if (way_state[slice][set].valid[k] && way_state[slice][set].line[k] == line) begin
        way = k;
      end
    end
    if (way < 0) begin
      for (int k = 3; k >= 0; k--) begin
        if (!way_state[slice][set].valid[k]) begin
          way = k;
        end
      end
      if (way < 0) begin
        way = way_state[slice][set].tree[0] ? 2 + int'(way_state[slice][set].tree[2]) : int'(way_state[slice][set].tree[1]);
        if (way_state[slice][set].dirty[way]) begin
          writebacks_expected[way_state[slice][set].line[way]]++;
        end
      end
      way_state[slice][set].valid[way] = 1'b1;
      way_state[slice][set].dirty[way] = 1'b0;
      way_state[slice][set].line[way]  = line;
    end
    shadow_touch(slice, set, way);
    if (update) begin
      way_state[slice][set].dirty[way] = 1'b1;
    end
  endfunction

  function automatic void shadow_flush();
    foreach (way_state[s, set]) begin
      for (int k = 0; k < 4; k++) begin
        if (way_state[s][set].valid[k] && way_state[s][set].dirty[k]) begin
          writebacks_expected[way_state[s][set].line[k]]++;
        end
      end
    end
    shadow_clear();
  endfunction

  task automatic shadow_check();
    int misses;
    drain();
    wait_cycles(60);
    misses = 0;
    foreach (writebacks_expected[line]) begin
      int seen;
      seen = (writebacks_seen.exists(line) ? writebacks_seen[line] : 0) - writebacks_base[line];
      if (seen != writebacks_expected[line] && misses < 4) begin
        fail($sformatf("metadata line 0x%0h was written back %0d times, the replacement rule gives %0d (%s)",
                       line, seen, writebacks_expected[line], step));
        misses++;
      end
    end
  endtask

  // Every set of every slice takes one request per round from a pool of eight
  // lines, so dirty and clean lines share ways across sets and the victims
  // of full sets are dirty or clean by turns. Every other round visits the
  // sets in a random order.
  task automatic case_state_by_set(int rounds, int first_tag);
    step = "one request per set and round, victims and flush against the replacement rule";
    shadow_clear();
    for (int round = 0; round < rounds; round++) begin
      int order [64];
      foreach (order[i]) begin
        order[i] = i;
      end
      if (round % 2 == 1) begin
        for (int i = 63; i > 0; i--) begin
          int j;
          int held;
          j        = int'(random_below(i + 1));
          held     = order[i];
          order[i] = order[j];
          order[j] = held;
        end
      end
      foreach (order[i]) begin
        int set;
        set = order[i];
        for (int s = 0; s < 4; s++) begin
          line_addr_t addr;
          int         kind;
          addr = host_line(s, set, first_tag + int'(random_below(round < 2 ? 2 : 8)), int'(random_below(256)));
          kind = chance(50) ? 2 : int'(random_below(2));
          shadow_access(addr, kind != 2);
          touch(addr, kind, 2'(random32()));
          wait_queue(12);
        end
      end
      touched.delete();
      shadow_check();
    end
    config_write(REG_FLUSH, 64'd1);
    shadow_flush();
    poll_flush();
    shadow_check();
  endtask

  // ---------------------------------------------------------------- test: configuration, refusals, odd inputs
  task automatic test_config();
    logic [63:0] value;
    logic [95:0] header;
    line_addr_t  base;
    start_block(1'b0, 1'b0, 1'b0);

    step = "registers";
    read_register(REG_ID, value);
    read_register(REG_CTRL, value);
    read_register(REG_META_BASE, value);
    read_register(REG_FLUSH, value);
    quiet_status();
    write_register(REG_META_BASE, 64'hFFFF_FFFF_FFFF_FFFF);
    read_register(REG_META_BASE, value);
    write_register(REG_META_BASE, META_BASE_VALUE);
    read_register(REG_META_BASE, value);
    read_register(8'h06, value);
    read_register(8'h7F, value);
    read_register(8'hFF, value);
    write_register(8'h09, 64'h1234);
    // Read-only registers: a write changes nothing and is answered with
    // status 1 (Interface Specification, section 5).
    write_register(REG_ID, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(REG_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    write_register(REG_SENSOR, 64'hFFFF_FFFF_FFFF_FFFF);
    read_register(REG_ID, value);
    quiet_status();
    header        = '0;
    header[1:0]   = OP_CFG_RD;
    header[31:30] = 2'b11;
    header[95:32] = 64'hDEAD_BEEF_0000_0001;
    push(header, '0);
    write_register(REG_CTRL, 64'd2);
    read_register(REG_CTRL, value);

    step = "disabled: MetaValue 0 and no update";
    for (int s = 0; s < 4; s++) begin
      touch(host_line(s, 7, 1500, 9), s % 2, 2'd3);
      touch(host_line(s, 7, 1500, 10), 2, 2'd0);
    end
    read_back();
    write_register(REG_CTRL, 64'd1);
    for (int s = 0; s < 4; s++) begin
      touch(host_line(s, 7, 1500, 9), 2, 2'd0);
      touch(host_line(s, 7, 1500, 11), 0, 2'd1);
    end
    read_back();
    write_register(REG_META_BASE, META_BASE_OTHER);
    read_register(REG_META_BASE, value);

    step = "refused requests, each followed by a write whose beats must stay aligned";
    base = META_BASE_VALUE[51:6];
    for (int k = 0; k < 8; k++) begin
      line_addr_t addr;
      case (k)
        0: addr = {2'b01, 44'(random32())};
        1: addr = {2'b10, 44'(random32())};
        2: addr = {2'b11, 44'(random32())};
        3: addr = base;
        4: addr = base - 1;
        5: addr = base + 46'((64'h1 << 36) - 1);
        6: addr = base + 46'(64'h1 << 36);
        default: addr = base + 46'(random32());
      endcase
      read(addr, 1'b1, 2'd1);
      write(addr, 1'b1, 2'd2);
      write(host_line(k % 4, 11, 1600, k), 1'b1, 2'(k));
      touched.push_back(host_line(k % 4, 11, 1600, k));
    end
    read_back();

    step = "reserved header bits and MetaField codes, reserved DRAM response bits and opcodes";
    dram_reserved_percent = 30;
    dram_latency_min      = 0;
    dram_latency_max      = 10;
    for (int k = 0; k < 300; k++) begin
      random_request(4'hF, 4, 1700, 6, 16);
      if (chance(30)) begin
        host_request_t request;
        request = host_queue.pop_back();
        request.header[95:68] = 28'(random32());
        host_queue.push_back(request);
      end
      wait_queue(12);
    end
    drain();
    dram_reserved_percent = 0;

    step = "CTRL writes under traffic";
    for (int k = 0; k < 600; k++) begin
      random_request(4'hF, 4, 1800, 6, 16);
      if (k % 75 == 74) begin
        config_write(REG_CTRL, {62'd0, 1'b0, 1'(k / 75 % 2)});
      end
      wait_queue(12);
    end
    config_write(REG_CTRL, 64'd1);
    drain();

    step = "META_BASE refused while disabled with valid lines";
    write_register(REG_CTRL, 64'd0);
    quiet_status();
    write_register(REG_META_BASE, META_BASE_OTHER);
    write_register(REG_CTRL, 64'd1);

    step = "responses with unknown tags";
    wait_cycles(40);
    for (int k = 0; k < 4; k++) begin
      injection_t injection;
      injection.opcode    = 2'(k);
      injection.with_data = (k == 0);
      dram_inject.push_back(injection);
      reference.bad_response();
    end
    wait_cycles(60);
    quiet_status();

    step = "sensor readings";
    write_register(REG_CTRL, 64'd3);
    for (int k = 0; k < 4; k++) begin
      repeat (40) @(posedge sensor_clk);
      read_register(REG_SENSOR, value);
      if (value[31:16] == 0) begin
        fail("SENSOR shows no conversion with SENSOR_EN set for 400 ns");
      end
      sensor_code_change();
    end

    // The region's bounds are compared in two parts, so the base's low part
    // matters only when it is not zero.
    step = "an unaligned META_BASE, with requests on both sides of each bound";
    write_register(REG_CTRL, 64'd0);
    config_write(REG_FLUSH, 64'd1);
    poll_flush();
    write_register(REG_META_BASE, META_BASE_ODD);
    read_register(REG_META_BASE, value);
    base = META_BASE_ODD[51:6];
    for (int k = 0; k < 24; k++) begin
      line_addr_t addr;
      case (k)
        0: addr = base - 1;
        1: addr = base;
        2: addr = base + 46'((64'h1 << 36) - 1);
        3: addr = base + 46'(64'h1 << 36);
        4: addr = {2'b00, base[43:36] - 8'd1, base[35:0]};
        5: addr = {2'b00, base[43:36] + 8'd2, base[35:0] - 36'd1};
        default: addr = {2'b00, 8'(random32()), base[35:0] - 36'(random_below(1 << 20)) - 36'd1};
      endcase
      read(addr);
      write(addr ^ 46'h100);
      wait_queue(8);
    end
    drain();
  endtask

  // ---------------------------------------------------------------- test: region that passes 2**52
  task automatic check_not_east(int sent);
    if (east_requests != sent) begin
      fail($sformatf("%0d requests went east, where every request sent was to be refused (%s)", east_requests - sent, step));
    end
  endtask

  // With META_BASE at 2**52 - 2**41 the region holds lines 0 to 2**35 - 1,
  // which the metadata of host lines from A[49] up falls into.
  task automatic test_wrapped_region();
    line_addr_t target;
    line_addr_t limit;
    line_addr_t addr;
    int         sent;
    dram_latency_min      = 0;
    dram_latency_max      = 4;
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 12;
    reset_block(5, 0, 0, 1'b0);

    step = "a read with update whose metadata line lies in the wrapped part of the region";
    target = 46'h800_0000_672A;
    write_register(REG_META_BASE, META_BASE_WRAP);
    write_register(REG_CTRL, 64'd1);
    read(target, 1'b1, 2'd2);
    wait_responses();

    step = "flush that writes the metadata line back at the bottom of the address space";
    write_register(REG_CTRL, 64'd0);
    config_write(REG_FLUSH, 64'd1);
    poll_flush();

    step = "a No-Op write of zeros to the metadata line's own address";
    sent = east_requests;
    push(memory_header(OP_MEM_WR, reference.meta_line(target), 1'b0, 2'd0), '0);
    wait_responses();
    check_not_east(sent);

    step = "the MetaValue read back after the refused write";
    write_register(REG_CTRL, 64'd1);
    read(target);
    drain();

    step = "reads and writes just below the end of the wrapped part";
    limit = 46'(64'h1 << 35);
    sent  = east_requests;
    for (int k = 0; k < 12; k++) begin
      case (k)
        0: addr = '0;
        1: addr = limit - 1;
        2: addr = limit - 2;
        3: addr = limit - 256;
        default: addr = limit - 1 - line_addr_t'(random32());
      endcase
      read(addr, 1'b1, 2'(k));
      write(addr, 1'b1, 2'(k));
    end
    wait_responses();
    check_not_east(sent);

    step = "requests from the first line above the region";
    for (int k = 0; k < 4; k++) begin
      touch(limit + line_addr_t'(k * 256 + k), k % 2, 2'(k + 1));
    end
    read_back();
  endtask

  // ---------------------------------------------------------------- test: rst_n mid-traffic and link partners
  task automatic test_reset();
    int host_offsets [8] = '{-15, 15, 0, 15, -15, 7, -3, 11};
    int dram_offsets [8] = '{15, -15, 0, 15, -15, -9, 12, 0};
    logic [63:0] value;
    dram_latency_min      = 0;
    dram_latency_max      = 30;
    dram_fill_latency_min = 10;
    dram_fill_latency_max = 60;
    start_block(1'b1, 1'b1, 1'b0);
    traffic(300, 4'hF, 4, 2000, 8, 16);
    audit_credits();

    step = "rst_n alone in mid-traffic, link partners released up to 15 cycles apart";
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 200; k++) begin
        random_request(4'hF, 4, 2000, 8, 16);
      end
      wait_cycles(random_range(50, 250));
      reset_block(20, host_offsets[i], dram_offsets[i], 1'b0);
      start_block(1'b1, 1'b1, 1'b1);
      traffic(150, 4'hF, 4, 2000, 8, 16);
      quiet_status();
      wait_cycles(40);
      check_credits();
      audit_credits();
    end

    step = "both resets at their minimum length from a random state";
    for (int i = 0; i < 6; i++) begin
      for (int k = 0; k < 200; k++) begin
        random_request(4'hF, 4, 2000, 8, 16);
      end
      wait_cycles(random_range(20, 300));
      reset_block(4, 0, 0, 1'b1);
      start_block(1'b1, 1'b1, 1'b1);
      traffic(150, 4'hF, 4, 2000, 8, 16);
      quiet_status();
      wait_cycles(40);
      check_credits();
      audit_credits();
      read_register(REG_SENSOR, value);
    end
  endtask

  // ---------------------------------------------------------------- test: sensor resets
  task automatic test_sensor();
    logic [63:0] value;
    dram_latency_min = 0;
    dram_latency_max = 4;
    start_block(1'b1, 1'b1, 1'b0);
    repeat (60) @(posedge sensor_clk);
    read_register(REG_SENSOR, value);
    if (value[31:16] == 0) begin
      fail("SENSOR shows no conversion 600 ns after SENSOR_EN");
    end

    step = "sensor_rst_n alone at each sensor cycle of a conversion and its transfer";
    for (int k = 0; k < 40; k++) begin
      sensor_reset(4, 1'b1);
      fork
        begin
          wait_cycles(8);
          read(host_line(k % 4, 12, 2100, k), 1'b1, 2'(k));
        end
      join_none
      repeat (k) @(posedge sensor_clk);
      config_read(REG_SENSOR);
    end
    repeat (60) @(posedge sensor_clk);
    read_register(REG_SENSOR, value);
    if (value[31:16] == 0) begin
      fail("SENSOR shows no conversion 600 ns after a sensor reset");
    end
    audit_credits();

    step = "both resets at their minimum length, one sensor cycle later each time";
    for (int k = 0; k < 24; k++) begin
      reset_block(4, 0, 0, 1'b1);
      start_block(1'b1, 1'b1, 1'b1);
      config_read(REG_SENSOR);
      repeat (k) @(posedge sensor_clk);
    end
    drain();

    step = "rst_n alone at each clk cycle around the transfer of a reading";
    for (int j = 0; j < 80; j++) begin
      sensor_reset(4, 1'b0);
      wait_cycles(140 + j);
      reset_block(4, 0, 0, 1'b0);
      start_block(1'b1, 1'b1, 1'b1);
      read_register(REG_SENSOR, value);
    end
    repeat (60) @(posedge sensor_clk);
    read_register(REG_SENSOR, value);
    if (value[31:16] == 0) begin
      fail("SENSOR shows no conversion 600 ns after rst_n");
    end

    // In test mode each reset acts straight from its pin, so a sensor reset
    // that starts and ends inside test mode still clears the sensor domain.
    // Test mode is raised only while rst_n holds the block in reset.
    step = "both resets, with test mode raised across the whole sensor reset";
    for (int k = 0; k < 3; k++) begin
      write_register(REG_CTRL, 64'd3);
      repeat (100 + 10 * k) @(posedge sensor_clk);
      read_register(REG_SENSOR, value);
      fork
        begin
          wait_cycles(10);
          test_mode <= 1'b1;
          sensor_reset(4 + k, 1'b0);
          repeat (4) @(posedge sensor_clk);
          test_mode <= 1'b0;
        end
      join_none
      reset_block(220, 0, 0, 1'b0);
      start_block(1'b1, 1'b1, 1'b1);
      for (int r = 0; r < 8; r++) begin
        config_read(REG_SENSOR);
        repeat (8) @(posedge sensor_clk);
      end
      drain();
    end
  endtask

  // ---------------------------------------------------------------- test: sustained workload
  task automatic test_workload();
    int requests;
    start_block(1'b1, 1'b0, 1'b0);

    step = "warm-up installs eight lines in each slice, one a set";
    for (int s = 0; s < 4; s++) begin
      for (int m = 0; m < 8; m++) begin
        read(host_line(s, m, 3000 + m, 0));
      end
    end
    drain();

    // slices in turn, reads and writes alternating in each slice,
    // every other read and write carrying a Meta0-State update
    step = "sustained all-hit traffic";
    requests = 4000;
    for (int i = 0; i < requests; i++) begin
      int         s;
      int         j;
      int         m;
      line_addr_t addr;
      bit         update;
      s      = i % 4;
      j      = i / 4;
      m      = j % 8;
      addr   = host_line(s, m, 3000 + m, 1 + (j / 8) % 255);
      update = ((j / 2) % 2) == 1;
      if (j % 2 == 0) begin
        read(addr, update, 2'(i));
      end else begin
        write(addr, update, 2'(i));
      end
    end
    wait_cycles(700);
    hit_latency_max = 0;
    rsp_latency_max = 0;
    window_open     = 1'b1;
    wait_cycles(2000);
    window_open     = 1'b0;
    drain();

    figure_at_least("m2s_hdr_per_kcycle",  window_req_headers * 1000 / window_cycles, 1000);
    figure_at_least("m2s_beat_per_kcycle", window_req_beats * 1000 / window_cycles,   1000);
    figure_at_least("s2m_hdr_per_kcycle",  window_rsp_headers * 1000 / window_cycles, 1000);
    figure_at_least("s2m_beat_per_kcycle", window_rsp_beats * 1000 / window_cycles,   1000);
    figure_at_most("hit_latency_max_cycles", hit_latency_max, 8);
    figure_at_most("rsp_latency_max_cycles", rsp_latency_max, 5);
  endtask

  // ---------------------------------------------------------------- test: scan capture
  // One capture cycle (test_mode 1, scan_en 0) is applied in mid-traffic.
  // test_mode rises and falls while clk is low, so exactly one rising edge
  // of clk sees it, and every clock gate passes that edge.
  longint capture_cycle = -1;

  task automatic capture_edge();
    test_mode = 1'b1;
    @(negedge clk);
    test_mode     = 1'b0;
    capture_cycle = cycle;
  endtask

  task automatic wait_capture();
    int waited;
    waited = 0;
    while (capture_cycle < 0) begin
      @(posedge clk);
      waited++;
      if (waited > LONG_WAIT) begin
        fail($sformatf("the capture cycle never came (%s)", step));
        stop_run();
      end
    end
  endtask

  // The capture falls in the cycle in which the last request's header is
  // on east_req, when its record is written into the outstanding table.
  // Every entry then holds that read's record, so the completions of the
  // 127 writes no longer fit their entries and are dropped and counted.
  task automatic case_capture_outstanding(int first_tag);
    line_addr_t  last;
    logic [63:0] value;
    longint      sent;
    step = "capture cycle with every outstanding-table entry in use";
    dram_latency_min = 0;
    dram_latency_max = 0;
    last = host_line(0, 40, first_tag, 0);
    read(last);
    drain();

    dram_latency_min = 600;
    dram_latency_max = 600;
    sent = east_requests;
    for (int k = 0; k < 127; k++) begin
      write(host_line(k % 4, 41, first_tag + 1 + k, 0));
    end
    while (east_requests < sent + 127) begin
      @(posedge clk);
    end
    wait_cycles(20);

    capture_cycle = -1;
    fork
      begin
        do begin
          @(negedge clk);
        end while (!(east_req_valid && east_req_hdr[1:0] == OP_MEM_RD && east_req_hdr[67:22] == last));
        capture_edge();
      end
    join_none
    read(last);
    wait_capture();
    if (dram_open_most < 128) begin
      fail($sformatf("only %0d requests were open east at the capture, the case needs all 128 entries", dram_open_most));
    end

    while (dram_pending > 0 || host_outstanding > 127 || host_queue.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(40);
    for (int k = 0; k < 127; k++) begin
      reference.bad_response();
    end
    read_register(REG_STATUS, value);
    if (host_outstanding != 127 || value[31:16] != 16'(reference.bad_responses)) begin
      fail($sformatf("after the capture %0d of 127 write completions reached the host and BAD_RSP is %0d, expected none and %0d",
                     127 - host_outstanding, value[31:16], reference.bad_responses));
    end

    // The dropped completions leave 127 entries in use.
    reset_block(4, 0, 0, 1'b0);
    start_block(1'b1, 1'b0, 1'b0);
  endtask

  // In each slice in turn a fill and a host read come back to back, and
  // the capture falls in cycle F+5, in which the fill's beat 1 is written
  // into the slice's fill buffer (beat 0 is on east_rdata in cycle F). Both
  // beats of the buffer load from the fill register at the slice pins,
  // which then holds beat 1, so the line is installed with beat 1 in both
  // halves. The host read's beats pass every slice's pins before the
  // install, with no fill beat for the slice.
  task automatic case_capture_fill(int first_tag);
    line_addr_t hit;
    line_addr_t following;
    line_addr_t missed;
    line_addr_t line;
    line_t      content;
    step = "capture cycle as a fill's beat 1 is written into its fill buffer";
    dram_latency_min      = 0;
    dram_latency_max      = 0;
    dram_fill_latency_min = 0;
    dram_fill_latency_max = 0;
    hit = host_line(0, 42, first_tag, 0);
    read(hit);
    drain();

    for (int s = 0; s < 4; s++) begin
      dram_hold_responses = 1'b1;
      missed    = host_line(s, 43, first_tag + 1 + s, 200);
      following = host_line(0, 42, first_tag, 1 + s);
      line      = reference.meta_line(missed);
      read(missed);
      wait_fill_request(missed);
      read(following);
      while (!forwards.exists(following) || !forwards[following].forwarded) begin
        @(posedge clk);
      end
      wait_cycles(4);

      capture_cycle = -1;
      fork
        begin
          do begin
            @(negedge clk);
          end while (!(east_rdata_valid && east_rdata_data == memory.read(line)[255:0]));
          repeat (5) @(negedge clk);
          capture_edge();
        end
      join_none
      dram_hold_responses = 1'b0;
      wait_capture();

      // beat 0 of the line now holds beat 1
      content              = reference.meta[line];
      content[255:0]       = content[511:256];
      reference.meta[line] = content;
      drain();
      for (int f = 0; f < 256; f += 16) begin
        read({missed[45:8], 8'(f + 3)});
      end
      drain();
    end
  endtask

  task automatic test_capture();
    start_block(1'b1, 1'b0, 1'b0);
    case_capture_outstanding(6100);
    case_capture_fill(6400);
  endtask

  // ---------------------------------------------------------------- figures against the interface bounds
  function automatic void figure_at_least(string name, int value, int bound);
    $display("FIGURE %s %0d", name, value);
    if (value < bound) begin
      fail($sformatf("%s is %0d, below its bound of %0d", name, value, bound));
    end
  endfunction

  function automatic void figure_at_most(string name, int value, int bound);
    $display("FIGURE %s %0d", name, value);
    if (value > bound) begin
      fail($sformatf("%s is %0d, above its bound of %0d", name, value, bound));
    end
  endfunction


  initial begin
    string       test;
    int unsigned seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    verbose = $test$plusargs("verbose");
    seed(seed_value);
    if (!$value$plusargs("test=%s", test)) begin
      test = "smoke";
    end
    memory    = new();
    reference = new(memory);
    cycle     = 0;
    // The first conversion after a sensor reset ends 36 sensor_clk cycles
    // after the internal reset at the earliest. The window is counted from
    // the pin, so the two or three synchronizer cycles cover the read's wait.
    sensor_quiet_cycles = longint'(360.0 / period_ns);
    junk      = 1'b0;
    mdc_tsensor_stimulus::code = 10'h100;
    sensor_present(10'h100);
    sensor_in_reset = 1'b1;
    silent_from  = 3;
    silent_to    = 10;
    no_credit_to = 25;

    fork
      begin
        repeat (6) @(posedge sensor_clk);
        sensor_rst_n <= 1'b1;
        sensor_release_cycle = cycle + 1;
        sensor_in_reset      = 1'b0;
      end
    join_none
    while (cycle < 8) begin
      @(posedge clk);
    end

    $display("test %s seed %0d period %0.3f ns", test, seed_value, period_ns);

    // Tests named with commas between them run in turn, since the runs of
    // the bench are limited to twelve.
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          run_test(test.substr(start, i - 1));
          audit_credits();
          start = i + 1;
        end
      end
    end
    finish_run();
  end

  // ---------------------------------------------------------------- test processes
  // Each test runs in a process of its own, started by name. Verilator
  // makes one C++ function of each process with its tasks inlined: with
  // every test called from the process above, that function held 235,167
  // lines, and sign-off's build of the bench did not end within its hour
  // on a loaded machine (run b29).
  string requested_test;
  event  test_requested;
  bit    test_running;

  function automatic bit known_test(string name);
    case (name)
      "smoke", "mixed", "hazards", "misses", "writes", "credits", "rdata_credit",
      "wdata_credit", "flush", "config", "wrapped_region", "reset", "sensor",
      "workload", "capture": return 1'b1;
      default:                return 1'b0;
    endcase
  endfunction

  task automatic run_test(string name);
    if (!known_test(name)) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    requested_test = name;
    test_running   = 1'b1;
    ->test_requested;
    wait (!test_running);
  endtask

`define MDC_TEST_PROCESS(NAME) \
  initial forever begin \
    @(test_requested); \
    if (requested_test == `"NAME`") begin \
      test_``NAME(); \
      test_running = 1'b0; \
    end \
  end

  `MDC_TEST_PROCESS(smoke)
  `MDC_TEST_PROCESS(mixed)
  `MDC_TEST_PROCESS(hazards)
  `MDC_TEST_PROCESS(misses)
  `MDC_TEST_PROCESS(writes)
  `MDC_TEST_PROCESS(credits)
  `MDC_TEST_PROCESS(rdata_credit)
  `MDC_TEST_PROCESS(wdata_credit)
  `MDC_TEST_PROCESS(flush)
  `MDC_TEST_PROCESS(config)
  `MDC_TEST_PROCESS(wrapped_region)
  `MDC_TEST_PROCESS(reset)
  `MDC_TEST_PROCESS(sensor)
  `MDC_TEST_PROCESS(workload)
  `MDC_TEST_PROCESS(capture)

`undef MDC_TEST_PROCESS

endmodule
