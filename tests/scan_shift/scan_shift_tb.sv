// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of one level
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 40000;
  localparam int DOMAINS    = 2;

  // ---------------------------------------------------------------- clocks
  // Both clocks shift at 100 MHz. sensor_clk is offset to keep the two
  // domains from sharing edges.
  logic clk        = 1'b0;
  logic sensor_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 sensor_clk = ~sensor_clk;
  end

  // ---------------------------------------------------------------- device
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  mdc_top dut (
    .clk              (clk),
    .sensor_clk       (sensor_clk),
    .rst_n            (1'b1),
    .sensor_rst_n     (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .west_req_valid   (1'b0),
    .west_req_hdr     (96'b0),
    .west_req_crd     (),
    .west_wdata_valid (1'b0),
    .west_wdata_data  (256'b0),
    .west_wdata_crd   (),
    .west_rsp_valid   (),
    .west_rsp_hdr     (),
    .west_rsp_crd     (1'b0),
    .west_rdata_valid (),
    .west_rdata_data  (),
    .west_rdata_crd   (1'b0),
    .east_req_valid   (),
    .east_req_hdr     (),
    .east_req_crd     (1'b0),
    .east_wdata_valid (),
    .east_wdata_data  (),
    .east_wdata_crd   (1'b0),
    .east_rsp_valid   (1'b0),
    .east_rsp_hdr     (32'b0),
    .east_rsp_crd     (),
    .east_rdata_valid (1'b0),
    .east_rdata_data  (256'b0),
    .east_rdata_crd   ()
  );
`else
  mdc_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lkp_valid   (1'b0),
    .lkp_entry   (7'b0),
    .lkp_set     (6'b0),
    .lkp_tag     (28'b0),
    .lkp_word    (2'b0),
    .lkp_field   (6'b0),
    .lkp_read    (1'b0),
    .lkp_update  (1'b0),
    .lkp_value   (2'b0),
    .lkp_replay  (1'b0),
    .lkp_retry   (1'b0),
    .lkp_bypass  (1'b0),
    .lkp_release (1'b0),
    .lkp_pend    (2'b0),
    .lkp_crd     (),
    .res_valid   (),
    .res_entry   (),
    .res_code    (),
    .res_value   (),
    .res_pend    (),
    .res_read    (),
    .inst_valid  (),
    .inst_pend   (),
    .open_ok     (),
    .fwb_valid   (),
    .fwb_write   (),
    .fwb_buf     (),
    .fwb_line    (),
    .fwb_pop     (1'b0),
    .wb_valid    (),
    .wb_data     (),
    .wb_pull     (1'b0),
    .fill_valid  (1'b0),
    .fill_buf    (2'b0),
    .fill_beat   (1'b0),
    .fill_data   (256'b0),
    .flush_start (1'b0),
    .flush_done  (),
    .empty       (),
    .idle        ()
  );
`endif

  // ---------------------------------------------------------------- settings
  // The script passes the length and inversion that it traced for each
  // chain. A length of 0 marks a chain that could not be traced, which is
  // shifted but not compared.
  int cycles;
  int length       [CHAINS];
  int invert       [CHAINS];
  int domain       [CHAINS];
  int first_known  [CHAINS];
  int checked      [CHAINS];
  int mismatches   [CHAINS];
  int unknown      [CHAINS];
  int first_error  [CHAINS];
  bit pattern      [CHAINS][MAX_CYCLES];
  int unsigned seed[CHAINS];
  int edges        [DOMAINS];

  function automatic bit next_bit(int chain);
    int unsigned state;
    state = seed[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    seed[chain] = state;
    return state[31];
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SETUP cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int chain_invert;
      int chain_domain;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), chain_invert)
          || !$value$plusargs($sformatf("domain%0d=%%d", chain), chain_domain)) begin
        $display("SETUP chain %0d has no length, inversion or domain", chain);
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert;
      domain[chain] = chain_domain;
      first_known[chain] = -1;
      first_error[chain] = -1;
      seed[chain]        = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      pattern[chain][0]  = next_bit(chain);
      scan_in[chain]     = pattern[chain][0];
    end
  end

  // ---------------------------------------------------------------- shift
  // After k rising edges the chain output shows the bit driven before edge
  // k - length + 1, inverted once for every inverting stage.
  task automatic step(int which);
    int k;
    logic out;
    k = edges[which];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] != which) begin
        continue;
      end
      out = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(out)) begin
        first_known[chain] = k;
      end
      if (length[chain] > 0 && k >= length[chain]) begin
        checked[chain]++;
        if ($isunknown(out)) begin
          unknown[chain]++;
          if (first_error[chain] < 0) first_error[chain] = k;
        end else if (out !== (pattern[chain][k - length[chain]] ^ invert[chain][0])) begin
          mismatches[chain]++;
          if (first_error[chain] < 0) first_error[chain] = k;
        end
      end
      if (k + 1 < MAX_CYCLES) begin
        pattern[chain][k] = next_bit(chain);
        scan_in[chain]    = pattern[chain][k];
      end
    end
  endtask

  always @(posedge clk) begin
    edges[0]++;
    if (edges[0] % 1000 == 0) begin
      $display("SHIFT %0d of %0d", edges[0], cycles);
      $fflush();
    end
  end
  always @(posedge sensor_clk) edges[1]++;

  always @(negedge clk) if (edges[0] <= cycles) step(0);
  always @(negedge sensor_clk) if (edges[1] <= cycles) step(1);

  // ---------------------------------------------------------------- report
  initial begin
    #1;
    wait (edges[0] > cycles && edges[1] > cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d first_known %0d checked %0d mismatches %0d unknown %0d first_error %0d",
               chain, first_known[chain], checked[chain], mismatches[chain], unknown[chain],
               first_error[chain]);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
