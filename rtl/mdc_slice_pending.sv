// ============================================================================
// mdc_slice_pending.sv : four pending lines of the slice
// ============================================================================

module mdc_slice_pending
  import mdc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // miss
  input  logic                                    allocate,
  input  logic [LINE_BITS-1:0]                    allocate_line,
  output logic                                    free,
  output logic [1:0]                              free_index,

  // install
  input  logic                                    install,
  input  logic [1:0]                              install_pend,
  input  logic [1:0]                              install_way,

  // last replay
  input  logic                                    release_valid,
  input  logic [1:0]                              release_pend,

  output logic [PENDING_LINES-1:0]                pending_valid,
  output logic [PENDING_LINES-1:0]                pending_installed,
  output logic [PENDING_LINES-1:0][LINE_BITS-1:0] pending_line,
  output logic [PENDING_LINES-1:0][1:0]           pending_way
);

  // ---------------------------------------------------------------- free line
  always_comb begin
    free       = !(&pending_valid);
    free_index = '0;
    for (int p = PENDING_LINES - 1; p >= 0; p--) begin
      if (!pending_valid[p]) begin
        free_index = 2'(p);
      end
    end
  end

  // ---------------------------------------------------------------- table
  // The free line that a miss would take loads the S5 line in every cycle, so that
  // only its valid bit waits for the tag compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int p = 0; p < PENDING_LINES; p++) begin
        if (allocate && free_index == 2'(p)) begin
          pending_valid[p] <= 1'b1;
        end else if (release_valid && release_pend == 2'(p)) begin
          pending_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_installed <= '0;
    end else begin
      for (int p = 0; p < PENDING_LINES; p++) begin
        if (!pending_valid[p]) begin
          pending_installed[p] <= 1'b0;
        end else if (install && install_pend == 2'(p)) begin
          pending_installed[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PENDING_LINES; p++) begin
      if (!pending_valid[p] && free_index == 2'(p)) begin
        pending_line[p] <= allocate_line;
      end
      if (install && install_pend == 2'(p)) begin
        pending_way[p] <= install_way;
      end
    end
  end

endmodule
