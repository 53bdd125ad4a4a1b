// ============================================================================
// mdc_slice_array.sv : tag and data macros with their port selection
// ============================================================================

module mdc_slice_array
  import mdc_pkg::*;
(
  input  logic                           clk,

  // lookup read in S4
  input  logic                           lookup_read,
  input  logic [SET_BITS-1:0]            lookup_set,
  input  logic [1:0]                     lookup_word,

  // merged word in S6
  input  logic                           s6_write,
  input  logic [SET_BITS-1:0]            s6_set,
  input  logic [1:0]                     s6_word,
  input  logic [WAYS-1:0]                s6_macro,
  input  logic [WORD_BITS-1:0]           s6_data,

  // whole line of one way: victim read, flush read, fill write
  input  logic                           line_read,
  input  logic                           line_write,
  input  logic [SET_BITS-1:0]            line_set,
  input  logic [1:0]                     line_way,
  input  logic [TAG_BITS-1:0]            line_tag,
  input  logic [WAYS-1:0][WORD_BITS-1:0] line_words,

  output logic [WAYS-1:0][TAG_BITS-1:0]  tag_data,
  output logic [WAYS-1:0][WORD_BITS-1:0] read_data
);

  logic                                  line_access;
  logic [SET_BITS-1:0]                   data_set;
  logic [WAYS-1:0][1:0]                  data_word;
  logic [WAYS-1:0]                       data_enable;
  logic [WAYS-1:0]                       data_write;
  logic [WAYS-1:0][WORD_BITS-1:0]        data_in;
  logic [WAYS-1:0][1:0]                  line_slot;
  logic [SET_BITS-1:0]                   tag_set;
  logic [WAYS-1:0]                       tag_enable;
  logic [WAYS-1:0]                       tag_write;

  // ---------------------------------------------------------------- data macro ports
  // Macro m holds word (m - way) mod 4 of a line, so a line access addresses every
  // macro at a different word. A lookup that reads beside an S6 write has the same
  // set and word, so the S6 address serves both.
  assign line_access = line_read || line_write;

  always_comb begin
    if (line_access) begin
      data_set = line_set;
    end else if (s6_write) begin
      data_set = s6_set;
    end else begin
      data_set = lookup_set;
    end

    for (int m = 0; m < WAYS; m++) begin
      line_slot[m] = 2'(m - int'(line_way));
      if (line_access) begin
        data_word[m] = line_slot[m];
      end else if (s6_write) begin
        data_word[m] = s6_word;
      end else begin
        data_word[m] = lookup_word;
      end
      data_write[m]  = line_write || (s6_write && s6_macro[m]);
      data_enable[m] = line_access || lookup_read || (s6_write && s6_macro[m]);
      data_in[m]     = line_write ? line_words[line_slot[m]] : s6_data;
    end
  end

  for (genvar m = 0; m < WAYS; m++) begin : g_data
    mdc_sram_data u_data (
      .clk     (clk),
      .enable  (data_enable[m]),
      .write   (data_write[m]),
      .address ({data_set, data_word[m]}),
      .wdata   (data_in[m]),
      .rdata   (read_data[m])
    );
  end

  // ---------------------------------------------------------------- tag macro ports
  always_comb begin
    tag_set = line_access ? line_set : lookup_set;
    for (int k = 0; k < WAYS; k++) begin
      tag_enable[k] = lookup_read || (line_access && line_way == 2'(k));
      tag_write[k]  = line_write && line_way == 2'(k);
    end
  end

  for (genvar k = 0; k < WAYS; k++) begin : g_tag
    mdc_sram_tag u_tag (
      .clk     (clk),
      .enable  (tag_enable[k]),
      .write   (tag_write[k]),
      .address (tag_set),
      .wdata   (line_tag),
      .rdata   (tag_data[k])
    );
  end

endmodule
