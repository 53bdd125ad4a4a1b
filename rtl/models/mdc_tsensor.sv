// ============================================================================
// mdc_tsensor.sv : behavioural model of the thermal sensor
// ============================================================================

module mdc_tsensor (
  input  logic       clk,
  input  logic       start,
  output logic [9:0] code,
  output logic       valid
);

  // Assumed conversion time
  localparam int CONVERSION_CYCLES = 16;

  logic       running   = 1'b0;
  logic [4:0] elapsed   = '0;
  logic [9:0] last_code = '0;
  logic       done      = 1'b0;

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (running) begin
      elapsed <= elapsed + 5'd1;
      if (elapsed == 5'(CONVERSION_CYCLES - 1)) begin
        running   <= 1'b0;
        done      <= 1'b1;
        last_code <= mdc_tsensor_stimulus::code;
      end
    end else if (start) begin
      running <= 1'b1;
      elapsed <= '0;
    end
  end

  assign code  = last_code;
  assign valid = done;

endmodule
