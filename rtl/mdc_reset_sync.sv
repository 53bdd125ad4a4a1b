// ============================================================================
// mdc_reset_sync.sv : reset synchronizer, synchronous assertion and release
// ============================================================================

module mdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // Assertion is synchronized too, so that every synchronous reset downstream
  // sees one clean edge instead of an asynchronous change inside its setup window.
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // Scan takes the reset straight from the pin.
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
