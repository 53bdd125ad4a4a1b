// ============================================================================
// four_state_tb.sv : mdc_top outputs after reset and writeback data
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD    = 1.111;
  localparam realtime SENSOR_PERIOD = 10.0;
  localparam int      RESET_CYCLES  = 4;
  localparam int      RUN_CYCLES    = 300;
  localparam int      OUTPUTS       = 8;
  localparam int      PARTNER_CREDITS = 8;

  // ---------------------------------------------------------------- clocks
  logic clk        = 1'b0;
  logic sensor_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.7;
    forever #(SENSOR_PERIOD / 2) sensor_clk = ~sensor_clk;
  end

  // ---------------------------------------------------------------- inputs
  // Payloads of idle channels are X unless +payload=0 is given, so that a
  // payload bit reaching control logic shows up.
  logic         rst_n        = 1'b0;
  logic         sensor_rst_n = 1'b0;
  logic [95:0]  request_header;
  logic [255:0] beat;
  logic [31:0]  response_header;
  logic [255:0] read_beat;
  logic         west_req_valid   = 1'b0;
  logic         east_rsp_valid   = 1'b0;
  logic         east_rdata_valid = 1'b0;
  logic         west_rsp_crd     = 1'b0;
  logic         west_rdata_crd   = 1'b0;
  logic         east_req_crd     = 1'b0;
  logic         east_wdata_crd   = 1'b0;
  bit           payload_zero;

  wire          west_req_crd;
  wire          west_wdata_crd;
  wire          west_rsp_valid;
  wire          west_rdata_valid;
  wire          east_req_valid;
  wire          east_wdata_valid;
  wire          east_rsp_crd;
  wire          east_rdata_crd;
  wire [31:0]   west_rsp_hdr;
  wire [95:0]   east_req_hdr;
  wire [255:0]  east_wdata_data;
  wire [20:0]   scan_out;

  initial begin
    string payload;
    if (!$value$plusargs("payload=%s", payload)) payload = "x";
    payload_zero    = payload == "0";
    request_header  = payload_zero ? '0 : 'x;
    beat            = payload_zero ? '0 : 'x;
    read_beat       = payload_zero ? '0 : 'x;
    response_header = payload_zero ? '0 : 'x;
  end

  mdc_top dut (
    .clk              (clk),
    .sensor_clk       (sensor_clk),
    .rst_n            (rst_n),
    .sensor_rst_n     (sensor_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (21'b0),
    .scan_out         (scan_out),
    .west_req_valid   (west_req_valid),
    .west_req_hdr     (request_header),
    .west_req_crd     (west_req_crd),
    .west_wdata_valid (1'b0),
    .west_wdata_data  (beat),
    .west_wdata_crd   (west_wdata_crd),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_hdr     (west_rsp_hdr),
    .west_rsp_crd     (west_rsp_crd),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_data  (),
    .west_rdata_crd   (west_rdata_crd),
    .east_req_valid   (east_req_valid),
    .east_req_hdr     (east_req_hdr),
    .east_req_crd     (east_req_crd),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_data  (east_wdata_data),
    .east_wdata_crd   (east_wdata_crd),
    .east_rsp_valid   (east_rsp_valid),
    .east_rsp_hdr     (response_header),
    .east_rsp_crd     (east_rsp_crd),
    .east_rdata_valid (east_rdata_valid),
    .east_rdata_data  (read_beat),
    .east_rdata_crd   (east_rdata_crd)
  );

  // ---------------------------------------------------------------- resets
  // Both pins fall at time 0 and each is held for exactly its minimum, then
  // released away from any edge of its clock.
  int edges = 0;
  int release_edge = -1;

  always @(posedge clk) edges++;

  initial begin
    #(RESET_CYCLES * CLK_PERIOD + 0.1);
    rst_n = 1'b1;
    release_edge = edges;
  end

  initial begin
    #(RESET_CYCLES * SENSOR_PERIOD + 1.7 + 2.0);
    sensor_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------- link partners
  // The host and the DRAM controllers are reset with rst_n. Like the block,
  // each returns its initial credits from 16 cycles after its internal reset
  // ends, taken here as 3 cycles after the pin.
  initial begin
    wait (release_edge >= 0);
    repeat (3 + 16) @(posedge clk);
    repeat (PARTNER_CREDITS) begin
      #0.2;
      {west_rsp_crd, west_rdata_crd, east_req_crd, east_wdata_crd} = '1;
      @(posedge clk);
      #0.2;
      {west_rsp_crd, west_rdata_crd, east_req_crd, east_wdata_crd} = '0;
    end
  end

  // ---------------------------------------------------------------- monitor
  // Outputs are sampled in the middle of every clk cycle. The internal reset
  // starts at most 3 cycles after the pin falls and output registers clear at
  // the edge after, so from edge 4 until the internal reset ends every
  // control output must read 0.
  string names [OUTPUTS] = '{"west_req_crd", "west_wdata_crd", "west_rsp_valid", "west_rdata_valid",
                             "east_req_valid", "east_wdata_valid", "east_rsp_crd", "east_rdata_crd"};
  wire [OUTPUTS-1:0] control = {east_rdata_crd, east_rsp_crd, east_wdata_valid, east_req_valid,
                                west_rdata_valid, west_rsp_valid, west_wdata_crd, west_req_crd};
  int unknown_in_reset [OUTPUTS];
  int unknown_after    [OUTPUTS];
  int high_in_reset    [OUTPUTS];
  int pulses           [OUTPUTS];
  int first_pulse      [OUTPUTS];
  int first_unknown    [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      first_pulse[i]   = -1;
      first_unknown[i] = -1;
    end
  end

  // The internal reset ends 2 or 3 cycles after the pin rises.
  logic in_reset;
  bit   idle_run = 1'b1;

  assign in_reset = release_edge < 0 || edges < release_edge + 2;

  always @(negedge clk) begin
    if (edges >= RESET_CYCLES && idle_run) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[i])) begin
          if (first_unknown[i] < 0) first_unknown[i] = edges;
          if (in_reset) unknown_in_reset[i]++;
          else unknown_after[i]++;
        end else if (control[i]) begin
          if (in_reset) high_in_reset[i]++;
          if (first_pulse[i] < 0) first_pulse[i] = edges;
          pulses[i]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- traffic
  // After the idle run a host and a DRAM controller make the block write
  // back a dirty victim and then, with a flush, every dirty line. Every
  // beat on east_wdata is checked for unknown bits. Both partners act on
  // the falling edge, so that the block samples their inputs half a cycle
  // later in RTL and netlist alike.
  localparam logic [63:0] META_BASE  = 64'h0002_0000_0000_0000;
  localparam int          LINES      = 5;
  localparam int          WAIT_LIMIT = 1000;

  bit          traffic = 1'b0;
  bit          stalled = 1'b0;
  logic [95:0] host_requests [16];
  int          host_queued  = 0;
  int          host_sent    = 0;
  int          host_credits = 0;
  int          responses    = 0;
  logic [95:0] east_requests [64];
  int          east_received = 0;
  int          east_answered = 0;
  int          rsp_credits   = 0;
  int          rdata_credits = 0;
  int          beats_owed    = 0;
  logic [6:0]  beat_tag;
  int          writebacks    = 0;
  int          writes_answered = 0;
  int          write_beats   = 0;
  int          unknown_beats = 0;
  int          first_unknown_beat = -1;

  always @(negedge clk) begin
    logic [95:0] header;

    // credits from the block
    if (!in_reset) begin
      if (west_req_crd === 1'b1) host_credits++;
      if (east_rsp_crd === 1'b1) rsp_credits++;
      if (east_rdata_crd === 1'b1) rdata_credits++;
    end

    if (traffic) begin
      // transfers from the block, each credit returned in the next cycle
      west_rsp_crd   = west_rsp_valid === 1'b1;
      west_rdata_crd = west_rdata_valid === 1'b1;
      east_req_crd   = east_req_valid === 1'b1;
      east_wdata_crd = east_wdata_valid === 1'b1;
      if (west_rsp_valid === 1'b1) responses++;
      if (east_req_valid === 1'b1) begin
        east_requests[east_received % 64] = east_req_hdr;
        east_received++;
        if (east_req_hdr[1:0] == 2'd1) writebacks++;
      end
      if (east_wdata_valid === 1'b1) begin
        write_beats++;
        if ($isunknown(east_wdata_data)) begin
          unknown_beats++;
          if (first_unknown_beat < 0) first_unknown_beat = edges;
        end
      end

      // host requests in order
      west_req_valid = 1'b0;
      request_header = payload_zero ? '0 : 'x;
      if (host_sent < host_queued && host_credits > 0) begin
        west_req_valid = 1'b1;
        request_header = host_requests[host_sent];
        host_sent++;
        host_credits--;
      end

      // DRAM answers in order, a write once its beats are in
      east_rsp_valid  = 1'b0;
      response_header = payload_zero ? '0 : 'x;
      if (east_answered < east_received && rsp_credits > 0 && beats_owed == 0) begin
        header = east_requests[east_answered % 64];
        if (header[1:0] == 2'd0 || write_beats >= 2 * (writes_answered + 1)) begin
          east_rsp_valid  = 1'b1;
          response_header = {10'd0, 2'd0, 9'd0, header[12:6], 2'd0, header[1:0] == 2'd0 ? 2'd0 : 2'd1};
          if (header[1:0] == 2'd0) begin
            beats_owed = 2;
            beat_tag   = header[12:6];
          end else begin
            writes_answered++;
          end
          east_answered++;
          rsp_credits--;
        end
      end
      east_rdata_valid = 1'b0;
      read_beat        = payload_zero ? '0 : 'x;
      if (beats_owed > 0 && rdata_credits > 0) begin
        east_rdata_valid = 1'b1;
        read_beat        = {8{{24'hC0DE00, 1'b0, beat_tag} ^ 32'(beats_owed)}};
        beats_owed--;
        rdata_credits--;
      end
    end
  end

  task automatic send(logic [95:0] header);
    int expected;
    int waited;
    if (stalled) return;
    expected = responses + 1;
    host_requests[host_queued] = header;
    host_queued++;
    waited = 0;
    while (responses < expected && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    stalled = responses < expected;
  endtask

  function automatic logic [95:0] config_write(logic [7:0] register, logic [63:0] value);
    return {value, 2'd0, register, 16'(host_queued), 4'd0, 2'd3};
  endfunction

  // Read with update of line TAG of slice 0, set 0
  function automatic logic [95:0] read_update(int tag, logic [1:0] value);
    return {28'd0, 2'b00, 28'(tag), 6'd0, 2'd0, 8'd0, 16'(host_queued), value, 2'd0, 2'd0};
  endfunction

  task automatic run_traffic();
    int waited;
    traffic = 1'b1;
    send(config_write(8'h02, META_BASE));
    send(config_write(8'h01, 64'd1));
    for (int line = 0; line < LINES; line++) begin
      send(read_update(line + 1, 2'(line + 1)));
    end
    send(config_write(8'h03, 64'd1));
    waited = 0;
    while ((writebacks < LINES || east_answered < east_received || beats_owed > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    $display("TRAFFIC responses %0d of %0d writebacks %0d of %0d beats %0d unknown_beats %0d first_unknown %0d",
             responses, LINES + 3, writebacks, LINES, write_beats, unknown_beats, first_unknown_beat);
  endtask

  // ---------------------------------------------------------------- report
  initial begin
    wait (release_edge >= 0);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    idle_run = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s unknown_in_reset %0d unknown_after %0d first_unknown %0d high_in_reset %0d pulses %0d first_pulse %0d",
               names[i], unknown_in_reset[i], unknown_after[i], first_unknown[i], high_in_reset[i],
               pulses[i], first_pulse[i]);
    end
    $display("DONE release_edge %0d edges %0d", release_edge, edges);
    run_traffic();
    $finish;
  end

endmodule
