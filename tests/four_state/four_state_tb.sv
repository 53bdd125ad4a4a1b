// ============================================================================
// four_state_tb.sv : control outputs of mdc_top after reset from X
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
  logic         west_rsp_crd   = 1'b0;
  logic         west_rdata_crd = 1'b0;
  logic         east_req_crd   = 1'b0;
  logic         east_wdata_crd = 1'b0;

  wire          west_req_crd;
  wire          west_wdata_crd;
  wire          west_rsp_valid;
  wire          west_rdata_valid;
  wire          east_req_valid;
  wire          east_wdata_valid;
  wire          east_rsp_crd;
  wire          east_rdata_crd;
  wire [20:0]   scan_out;

  initial begin
    string payload;
    if (!$value$plusargs("payload=%s", payload)) payload = "x";
    request_header  = payload == "0" ? '0 : 'x;
    beat            = payload == "0" ? '0 : 'x;
    response_header = payload == "0" ? '0 : 'x;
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
    .west_req_valid   (1'b0),
    .west_req_hdr     (request_header),
    .west_req_crd     (west_req_crd),
    .west_wdata_valid (1'b0),
    .west_wdata_data  (beat),
    .west_wdata_crd   (west_wdata_crd),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_hdr     (),
    .west_rsp_crd     (west_rsp_crd),
    .west_rdata_valid (west_rdata_valid),
    .west_rdata_data  (),
    .west_rdata_crd   (west_rdata_crd),
    .east_req_valid   (east_req_valid),
    .east_req_hdr     (),
    .east_req_crd     (east_req_crd),
    .east_wdata_valid (east_wdata_valid),
    .east_wdata_data  (),
    .east_wdata_crd   (east_wdata_crd),
    .east_rsp_valid   (1'b0),
    .east_rsp_hdr     (response_header),
    .east_rsp_crd     (east_rsp_crd),
    .east_rdata_valid (1'b0),
    .east_rdata_data  (beat),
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

  assign in_reset = release_edge < 0 || edges < release_edge + 2;

  always @(negedge clk) begin
    if (edges >= RESET_CYCLES) begin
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

  // ---------------------------------------------------------------- report
  initial begin
    wait (release_edge >= 0);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s unknown_in_reset %0d unknown_after %0d first_unknown %0d high_in_reset %0d pulses %0d first_pulse %0d",
               names[i], unknown_in_reset[i], unknown_after[i], first_unknown[i], high_in_reset[i],
               pulses[i], first_pulse[i]);
    end
    $display("DONE release_edge %0d edges %0d", release_edge, edges);
    $finish;
  end

endmodule
