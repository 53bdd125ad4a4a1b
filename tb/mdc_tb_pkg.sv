// ============================================================================
// mdc_tb_pkg.sv : state common to the testbench models
// ============================================================================

package mdc_tb_pkg;

  import mdc_reference_pkg::*;

  // ---------------------------------------------------------------- run state
  mdc_memory    memory;
  mdc_reference reference;
  longint       cycle = 0;
  real          period_ns = 1.111;
  int           errors = 0;
  bit           verbose = 0;
  string        step = "start";
  logic [63:0]  random_state = 64'h2545_F491_4F6C_DD1D;

  // ---------------------------------------------------------------- pseudo-random numbers
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below($unsigned(high - low + 1)));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic void seed(int unsigned value);
    random_state = mix64({32'h5EED_0000, value});
    if (random_state == 0) begin
      random_state = 64'h1;
    end
  endfunction

  // ---------------------------------------------------------------- errors
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------- host side
  typedef struct {
    logic [95:0] header;
    line_t       data;
  } host_request_t;

  host_request_t host_queue [$];
  logic [255:0]  host_beats [$];
  int            host_beat_write [$];
  int            host_writes_queued = 0;
  int            host_writes_sent = 0;
  int            host_outstanding = 0;
  bit            host_live = 0;
  longint        host_last_response = 0;
  int            responses_checked = 0;
  int            east_requests = 0;

  // Host knobs
  bit            host_pause = 0;
  bit            host_hold_rsp_credits = 0;
  bit            host_hold_rdata_credits = 0;
  int            host_rsp_credits   = 32;
  int            host_rdata_credits = 32;
  int            host_req_gap = 0;
  int            host_beat_gap = 0;
  int            host_beat_ahead    = 64;
  int            host_held_req = 0;
  int            host_held_wdata = 0;
  bit            dump_now = 0;

  // Send credits of the block as the host counts them
  int            west_rsp_room = 0;
  int            west_rdata_room = 0;
  int            west_rsp_owed = 0;
  int            west_rdata_owed = 0;

  // Last configuration read, for the test program
  logic [63:0]   config_value = '0;
  int            config_reads = 0;
  int            config_writes = 0;

  // ---------------------------------------------------------------- requests expected east
  typedef struct {
    logic [1:0]  opcode;
    longint      accepted;
    bit          forwarded;
    longint      east_cycle;
    bit          responded;
    longint      response_cycle;
    logic [1:0]  dram_status;
    line_t       write_data;
  } forward_t;

  forward_t     forwards [line_addr_t];
  line_addr_t   write_order [$];
  int           meta_writes_open [line_addr_t];
  int           writebacks_seen [line_addr_t];
  int           fills_seen [line_addr_t];
  int           fills_answered [line_addr_t];
  int           east_latency [line_addr_t];
  bit           reset_window = 0;

  // ---------------------------------------------------------------- DRAM side
  int           dram_req_credits   = 32;
  int           dram_wdata_credits = 32;
  bit           dram_hold_req_credits = 0;
  bit           dram_hold_wdata_credits = 0;
  bit           dram_hold_responses = 0;
  bit           dram_wdata_on_arrival = 0;
  int           dram_latency_min   = 0;
  int           dram_latency_max   = 0;
  int           dram_fill_latency_min = 0;
  int           dram_fill_latency_max = 0;
  int           dram_error_percent = 0;
  int           dram_reserved_percent = 0;
  int           dram_beats_early   = 1;
  int           dram_beat_hold     = 0;
  int           dram_pending = 0;
  bit           dram_live = 0;
  int           dram_held_rsp = 0;
  int           dram_held_rdata = 0;
  int           dram_open_most = 0;

  // Send credits of the block as DRAM counts them
  int           east_req_room = 0;
  int           east_wdata_room = 0;
  int           east_req_owed = 0;
  int           east_wdata_owed = 0;

  typedef struct {
    logic [1:0]  opcode;
    bit          with_data;
  } injection_t;
  injection_t   dram_inject [$];

  // ---------------------------------------------------------------- figures
  bit           window_open = 0;
  int           window_cycles = 0;
  int           window_req_headers = 0;
  int           window_req_beats = 0;
  int           window_rsp_headers = 0;
  int           window_rsp_beats = 0;
  int           hit_latency_max = 0;
  int           rsp_latency_max = 0;
  int           hit_latency_all = 0;
  int           rsp_latency_all = 0;

  // ---------------------------------------------------------------- sensor readings
  bit           sensor_codes_all [logic [9:0]];
  bit           sensor_codes_epoch [logic [9:0]];
  bit           sensor_in_reset = 0;
  longint       sensor_release_cycle = 0;
  int           sensor_last_count = 0;
  longint       sensor_quiet_cycles = 0;

  function automatic void sensor_present(logic [9:0] code);
    sensor_codes_all[code]   = 1'b1;
    sensor_codes_epoch[code] = 1'b1;
  endfunction

  // Counts are compared in the order of acceptance, which is the order of
  // the sensor run's reads because it keeps one read outstanding.
  function automatic void sensor_check(logic [63:0] value, longint accepted);
    logic [15:0] count;
    logic [9:0]  code;
    real         elapsed_ns;
    int          most;
    count = value[31:16];
    code  = value[9:0];
    if (verbose) begin
      $display("%0d SENSOR count %0d code 0x%0h, read accepted at cycle %0d, %0d cycles after the sensor reset",
               cycle, count, code, accepted, accepted - sensor_release_cycle);
    end
    if (count == 0) begin
      if (code != 0) begin
        fail($sformatf("SENSOR reads count 0 with code 0x%0h", code));
      end
      return;
    end
    if (!sensor_codes_all.exists(code)) begin
      fail($sformatf("SENSOR code 0x%0h was never presented by the sensor", code));
      return;
    end
    if (sensor_in_reset || accepted < sensor_release_cycle) begin
      return;
    end
    if (!sensor_codes_epoch.exists(code)) begin
      fail($sformatf("SENSOR code 0x%0h is from before the last sensor reset", code));
    end
    if (accepted < sensor_release_cycle + sensor_quiet_cycles) begin
      fail($sformatf("SENSOR count %0d only %0d cycles after the sensor reset", count, accepted - sensor_release_cycle));
    end
    elapsed_ns = real'(accepted - sensor_release_cycle) * period_ns;
    most       = int'(elapsed_ns / 160.0) + 1;
    if (int'(count) > most) begin
      fail($sformatf("SENSOR count %0d exceeds the %0d conversions possible since the sensor reset", count, most));
    end
    if (int'(count) < sensor_last_count) begin
      fail($sformatf("SENSOR count fell from %0d to %0d", sensor_last_count, count));
    end
    sensor_last_count = count;
  endfunction

  // ---------------------------------------------------------------- flush completion
  // Run when a STATUS read first shows FLUSH_DONE: every writeback of the
  // flushed lines must have completed and DRAM must hold their final values.
  function automatic void flush_check();
    int lines;
    lines = 0;
    foreach (reference.flush_image[line]) begin
      lines++;
      if (meta_writes_open.exists(line) && meta_writes_open[line] != 0) begin
        fail($sformatf("FLUSH_DONE while the writeback of metadata line 0x%0h is still open", line));
      end
      if (memory.read(line) != reference.flush_image[line]) begin
        fail($sformatf("after the flush DRAM metadata line 0x%0h differs from the model (first differing field %0d)",
                       line, first_field(memory.read(line), reference.flush_image[line])));
      end
    end
    $display("flush checked %0d metadata lines at cycle %0d", lines, cycle);
    reference.flush_image.delete();
    reference.flush_finished();
  endfunction

  function automatic int first_field(line_t seen, line_t expected);
    for (int f = 0; f < 256; f++) begin
      if (seen[2*f +: 2] != expected[2*f +: 2]) begin
        return f;
      end
    end
    return -1;
  endfunction

endpackage
