// ============================================================================
// mdc_tsensor.sv : thermal sensor black box for synthesis
// ============================================================================

(* blackbox *)
module mdc_tsensor (
  input  logic       clk,
  input  logic       start,
  output logic [9:0] code,
  output logic       valid
);
endmodule
