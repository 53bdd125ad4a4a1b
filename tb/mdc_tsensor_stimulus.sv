// ============================================================================
// mdc_tsensor_stimulus.sv : code returned by the sensor model
// ============================================================================

package mdc_tsensor_stimulus;

  logic [9:0] code = '0;

endpackage
