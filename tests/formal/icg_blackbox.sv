// ============================================================================
// icg_blackbox.sv : the library's clock gate as a black box
// ============================================================================
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
