// ============================================================================
// mdc_slice_input.sv : lookup pin register, queue and credits
// ============================================================================

module mdc_slice_input
  import mdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // lookup pins
  input  logic                  lkp_valid,
  input  logic [ENTRY_BITS-1:0] lkp_entry,
  input  logic [SET_BITS-1:0]   lkp_set,
  input  logic [TAG_BITS-1:0]   lkp_tag,
  input  logic [1:0]            lkp_word,
  input  logic [5:0]            lkp_field,
  input  logic                  lkp_read,
  input  logic                  lkp_update,
  input  logic [1:0]            lkp_value,
  input  logic                  lkp_replay,
  input  logic                  lkp_retry,
  input  logic                  lkp_bypass,
  input  logic                  lkp_release,
  input  logic [1:0]            lkp_pend,
  output logic                  lkp_crd,

  // queue head
  input  logic                  issue,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [SET_BITS-1:0]   head_set,
  output logic [TAG_BITS-1:0]   head_tag,
  output logic [1:0]            head_word,
  output logic [5:0]            head_field,
  output logic                  head_read,
  output logic                  head_update,
  output logic [1:0]            head_value,
  output logic                  head_replay,
  output logic                  head_retry,
  output logic                  head_bypass,
  output logic                  head_release,
  output logic [1:0]            head_pend,
  output logic                  empty
);

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [SET_BITS-1:0]   set;
    logic [TAG_BITS-1:0]   tag;
    logic [1:0]            word;
    logic [5:0]            field;
    logic                  read;
    logic                  update;
    logic [1:0]            value;
    logic                  replay;
    logic                  retry;
    logic                  bypass;
    logic                  release_line;
    logic [1:0]            pend;
  } lookup_t;

  localparam int DEPTH = SLICE_CREDITS;

  logic                    input_valid;
  lookup_t                 input_lookup;
  lookup_t                 entries [DEPTH];
  logic [1:0]              read_pointer;
  logic [1:0]              write_pointer;
  logic [2:0]              count;
  logic                    from_queue;
  logic                    push;
  logic                    pop;
  lookup_t                 head;

  // ---------------------------------------------------------------- pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lkp_valid;
    end
  end

  // A retry replay meets the pending compare as a new request does, even if the
  // top also marks it as a replay.
  always_ff @(posedge clk) begin
    input_lookup.entry        <= lkp_entry;
    input_lookup.set          <= lkp_set;
    input_lookup.tag          <= lkp_tag;
    input_lookup.word         <= lkp_word;
    input_lookup.field        <= lkp_field;
    input_lookup.read         <= lkp_read;
    input_lookup.update       <= lkp_update;
    input_lookup.value        <= lkp_value;
    input_lookup.replay       <= lkp_replay && !lkp_retry;
    input_lookup.retry        <= lkp_retry;
    input_lookup.bypass       <= lkp_bypass;
    input_lookup.release_line <= lkp_release;
    input_lookup.pend         <= lkp_pend;
  end

  // ---------------------------------------------------------------- queue
  // The pin register goes straight to S4 while the queue is empty.
  assign from_queue = count != 3'd0;
  assign head       = from_queue ? entries[read_pointer] : input_lookup;
  assign head_valid = from_queue || input_valid;
  assign pop        = issue && from_queue;
  assign push       = input_valid && (from_queue || !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= input_lookup;
    end
  end

  // ---------------------------------------------------------------- credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_crd <= 1'b0;
    end else begin
      lkp_crd <= issue;
    end
  end

  assign head_entry   = head.entry;
  assign head_set     = head.set;
  assign head_tag     = head.tag;
  assign head_word    = head.word;
  assign head_field   = head.field;
  assign head_read    = head.read;
  assign head_update  = head.update;
  assign head_value   = head.value;
  assign head_replay  = head.replay;
  assign head_retry   = head.retry;
  assign head_bypass  = head.bypass;
  assign head_release = head.release_line;
  assign head_pend    = head.pend;
  assign empty        = !head_valid;

endmodule
