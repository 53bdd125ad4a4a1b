// ============================================================================
// mdc_slice_update.sv : word merge, same-word bypass and write-back
// ============================================================================

module mdc_slice_update
  import mdc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // lookup in S4
  input  logic [SET_BITS-1:0]            head_set,
  input  logic [1:0]                     head_word,

  // lookup in S5
  input  logic                           s5_valid,
  input  logic [SET_BITS-1:0]            s5_set,
  input  logic [1:0]                     s5_word,
  input  logic [5:0]                     s5_field,
  input  logic [1:0]                     s5_value,
  input  logic [WAYS-1:0]                macro_hit,
  input  logic                           write_word,
  input  logic [WAYS-1:0][WORD_BITS-1:0] read_data,
  output logic [1:0]                     old_value,

  // S6 write port of the data macros
  output logic                           s6_write,
  output logic [SET_BITS-1:0]            s6_set,
  output logic [1:0]                     s6_word,
  output logic [WAYS-1:0]                s6_macro,
  output logic [WORD_BITS-1:0]           s6_data
);

  logic                                  bypass_key;
  logic [WAYS-1:0]                       bypass_late;
  logic [WORD_BITS-1:0]                  s7_data;
  logic [WAYS-1:0]                       bypass_early;
  logic [WAYS-1:0][WORD_BITS-1:0]        candidate;
  logic [WAYS-1:0][1:0]                  candidate_value;
  logic [WORD_BITS-1:0]                  word;
  logic [WORD_BITS-1:0]                  selected;
  logic [WORD_BITS-1:0]                  field_mask;
  logic [WORD_BITS-1:0]                  merged;

  // ---------------------------------------------------------------- bypass match in S4
  // The lookup one stage ahead writes in the cycle after this lookup reads, and the
  // write in S6 lands on the same edge as this read, which returns the old word. Both
  // keys are compared here so that S5 only ANDs registered flags.
  always_ff @(posedge clk) begin
    bypass_key <= s5_valid && head_set == s5_set && head_word == s5_word;
    for (int m = 0; m < WAYS; m++) begin
      bypass_late[m] <= s6_write && s6_macro[m] && head_set == s6_set && head_word == s6_word;
    end
  end

  // ---------------------------------------------------------------- candidate words
  always_comb begin
    for (int m = 0; m < WAYS; m++) begin
      bypass_early[m] = bypass_key && s6_write && s6_macro[m];
      if (bypass_early[m]) begin
        candidate[m] = s6_data;
      end else if (bypass_late[m]) begin
        candidate[m] = s7_data;
      end else begin
        candidate[m] = read_data[m];
      end
      word               = candidate[m];
      candidate_value[m] = word[2*s5_field +: 2];
    end
  end

  // ---------------------------------------------------------------- way select and merge
  always_comb begin
    old_value = '0;
    selected  = '0;
    for (int m = 0; m < WAYS; m++) begin
      old_value = old_value | ({2{macro_hit[m]}} & candidate_value[m]);
      selected  = selected | ({WORD_BITS{macro_hit[m]}} & candidate[m]);
    end
    field_mask = WORD_BITS'(2'b11) << (2 * s5_field);
    merged     = (selected & ~field_mask) | ({(WORD_BITS / 2){s5_value}} & field_mask);
  end

  // ---------------------------------------------------------------- S6 and S7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_write <= 1'b0;
    end else begin
      s6_write <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    s6_set   <= s5_set;
    s6_word  <= s5_word;
    s6_macro <= macro_hit;
    s6_data  <= merged;
    s7_data  <= s6_data;
  end

endmodule
