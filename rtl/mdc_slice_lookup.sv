// ============================================================================
// mdc_slice_lookup.sv : lookup issue, tag and pending compare, results
// ============================================================================

module mdc_slice_lookup
  import mdc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // queue head in S3
  input  logic                                   head_valid,
  input  logic [ENTRY_BITS-1:0]                  head_entry,
  input  logic [SET_BITS-1:0]                    head_set,
  input  logic [TAG_BITS-1:0]                    head_tag,
  input  logic [1:0]                             head_word,
  input  logic [5:0]                             head_field,
  input  logic                                   head_read,
  input  logic                                   head_update,
  input  logic [1:0]                             head_value,
  input  logic                                   head_replay,
  input  logic                                   head_retry,
  input  logic                                   head_bypass,
  input  logic                                   head_release,
  output logic                                   issue,
  output logic                                   issue_read,

  // macro owners
  input  logic                                   hold,
  input  logic                                   s6_write,
  input  logic [SET_BITS-1:0]                    s6_set,
  input  logic [1:0]                             s6_word,

  // state and pending tables
  input  logic [WAYS-1:0]                        set_valid,
  input  logic [PENDING_LINES-1:0]               pending_valid,
  input  logic [PENDING_LINES-1:0]               pending_installed,
  input  logic [PENDING_LINES-1:0][LINE_BITS-1:0] pending_line,
  output logic                                   release_valid,

  // lookup in S5
  input  logic [WAYS-1:0][TAG_BITS-1:0]          tag_data,
  output logic                                   s5_valid,
  output logic [SET_BITS-1:0]                    s5_set,
  output logic [1:0]                             s5_word,
  output logic [5:0]                             s5_field,
  output logic [1:0]                             s5_value,
  output logic [WAYS-1:0]                        macro_hit,
  output logic                                   write_word,
  input  logic [1:0]                             old_value,

  // miss allocation
  input  logic                                   buffer_free,
  input  logic                                   pend_free,
  input  logic [1:0]                             pend_index,
  output logic                                   allocate,
  output logic [LINE_BITS-1:0]                   allocate_line,

  // hit bookkeeping
  output logic                                   touch,
  output logic [1:0]                             touch_way,
  output logic                                   touch_dirty,

  // result
  output logic                                   res_valid,
  output logic [ENTRY_BITS-1:0]                  res_entry,
  output logic [1:0]                             res_code,
  output logic [1:0]                             res_value,
  output logic [1:0]                             res_pend,
  output logic                                   res_read
);

  logic                          write_conflict;
  logic [PENDING_LINES-1:0]      pending_block;
  logic [1:0]                    block_index;

  logic [ENTRY_BITS-1:0]         s5_entry;
  logic [TAG_BITS-1:0]           s5_tag;
  logic                          s5_read;
  logic                          s5_update;
  logic                          s5_retry;
  logic                          s5_bypass;
  logic [WAYS-1:0]               s5_way_valid;
  logic                          s5_held;
  logic [1:0]                    s5_held_pend;
  logic                          s5_same_line;

  logic [WAYS-1:0]               hit_way;
  logic                          any_hit;
  logic                          forward;
  logic                          held;
  logic [1:0]                    held_pend;
  logic                          retry_owed;
  logic [7:0]                    retry_count;
  logic                          opens_fill;
  logic [1:0]                    code;

  // ---------------------------------------------------------------- issue
  // A word write in S6 owns one data macro. A lookup of the same set and word may read
  // alongside it, since the written macro returns the old word that the S7 copy replaces.
  assign write_conflict = s6_write && !head_bypass && (head_set != s6_set || head_word != s6_word);
  assign issue          = head_valid && !hold && !write_conflict;
  assign issue_read     = issue && !head_bypass;
  assign release_valid  = issue && head_release;

  // ---------------------------------------------------------------- pending compare in S4
  // Only a replay of an installed line passes its pending line. New lookups and retry
  // replays are held by any pending line that they match, installed or not.
  always_comb begin
    block_index = '0;
    for (int p = 0; p < PENDING_LINES; p++) begin
      pending_block[p] = pending_valid[p] && pending_line[p] == {head_tag, head_set}
                         && (!pending_installed[p] || !head_replay);
    end
    for (int p = PENDING_LINES - 1; p >= 0; p--) begin
      if (pending_block[p]) begin
        block_index = 2'(p);
      end
    end
  end

  // ---------------------------------------------------------------- S5 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s5_entry     <= head_entry;
    s5_set       <= head_set;
    s5_tag       <= head_tag;
    s5_word      <= head_word;
    s5_field     <= head_field;
    s5_read      <= head_read;
    s5_update    <= head_update;
    s5_value     <= head_value;
    s5_retry     <= head_retry;
    s5_bypass    <= head_bypass;
    s5_way_valid <= set_valid;
    s5_held      <= |pending_block;
    s5_held_pend <= block_index;
    s5_same_line <= s5_valid && head_tag == s5_tag && head_set == s5_set;
  end

  // ---------------------------------------------------------------- tag compare
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      hit_way[k] = s5_way_valid[k] && tag_data[k] == s5_tag;
    end
    any_hit = |hit_way;
    for (int m = 0; m < WAYS; m++) begin
      macro_hit[m] = 1'b0;
      for (int k = 0; k < WAYS; k++) begin
        macro_hit[m] = macro_hit[m] | (hit_way[k] && 2'(k + int'(s5_word)) == 2'(m));
      end
    end
    touch_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (hit_way[k]) begin
        touch_way = 2'(k);
      end
    end
  end

  // ---------------------------------------------------------------- result
  // A miss of the lookup one ahead opened its pending line at the edge that loaded
  // this lookup's compare, so that line is taken from the result register instead.
  assign forward   = s5_same_line && res_valid && res_code == RES_MISS;
  assign held      = s5_held || forward;
  assign held_pend = forward ? res_pend : s5_held_pend;

  // While a retried request waits in the top, a new miss is answered RETRY even
  // with a fill buffer free, so that it cannot open its fill ahead of the retried one.
  assign retry_owed = retry_count != 8'd0;
  assign opens_fill = buffer_free && pend_free && (s5_retry || !retry_owed);

  always_comb begin
    if (s5_bypass) begin
      code = RES_HIT;
    end else if (held) begin
      code = RES_HELD;
    end else if (any_hit) begin
      code = RES_HIT;
    end else if (opens_fill) begin
      code = RES_MISS;
    end else begin
      code = RES_RETRY;
    end
  end

  assign touch         = s5_valid && !s5_bypass && !held && any_hit;
  assign touch_dirty   = s5_update;
  assign write_word    = touch && s5_update;
  assign allocate      = s5_valid && !s5_bypass && !held && !any_hit && opens_fill;
  assign allocate_line = {s5_tag, s5_set};

  // ---------------------------------------------------------------- retried requests
  // The count follows the top's retry list of this slice, and eight bits hold every
  // stall-buffer entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_count <= '0;
    end else if (s5_valid) begin
      if (code == RES_RETRY && !s5_retry) begin
        retry_count <= retry_count + 8'd1;
      end else if (code != RES_RETRY && s5_retry) begin
        retry_count <= retry_count - 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------- result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_entry <= '0;
      res_code  <= RES_HIT;
      res_value <= '0;
      res_pend  <= '0;
      res_read  <= 1'b0;
    end else begin
      res_valid <= s5_valid;
      if (s5_valid) begin
        res_entry <= s5_entry;
        res_code  <= code;
        res_read  <= s5_read;
        res_value <= touch ? old_value : 2'b00;
        if (held) begin
          res_pend <= held_pend;
        end else begin
          res_pend <= pend_index;
        end
      end
    end
  end

endmodule
