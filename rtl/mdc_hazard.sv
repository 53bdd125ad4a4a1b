// ============================================================================
// mdc_hazard.sv : pending-line table with held and parked lists
// ============================================================================

module mdc_hazard
  import mdc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // dispatch compare
  input  logic [SLICES-1:0]                   probe_select,
  input  logic [SLICES-1:0][LINE_BITS-1:0]    probe_line,
  output logic                                probe_hit,
  output logic [3:0]                          probe_slot,
  output logic [SLICES-1:0]                   slice_unknown,

  // line of a new pending line, read from the stall buffer
  output logic                                fetch_valid,
  output logic [ENTRY_BITS-1:0]               fetch_entry,
  input  logic                                fetch_grant,
  input  logic                                fetch_return,
  input  logic [LINE_BITS-1:0]                fetch_line,

  // lookups in flight after this cycle
  input  logic [SLICES-1:0][3:0]              outstanding_kept,
  input  logic [SLICES-1:0]                   retry_sent,

  // slice results and installs
  input  logic [SLICES-1:0]                   result_valid,
  input  logic [SLICES-1:0][1:0]              result_code,
  input  logic [SLICES-1:0][1:0]              result_pend,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   result_entry,
  input  logic [SLICES-1:0]                   install_valid,
  input  logic [SLICES-1:0][1:0]              install_pend,

  // park decided in the previous cycle
  input  logic                                park_valid,
  input  logic [3:0]                          park_slot,
  input  logic [ENTRY_BITS-1:0]               park_entry,

  // list links
  output logic [SLICES-1:0]                   held_link_valid,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]   held_link_entry,
  output logic                                park_link_valid,
  output logic [ENTRY_BITS-1:0]               park_link_entry,

  // replay of the active pending line
  output logic                                replay_ready,
  output logic [ENTRY_BITS-1:0]               replay_entry,
  output logic [3:0]                          replay_slot,
  input  logic                                replay_pop,
  input  logic [ENTRY_BITS-1:0]               replay_next,
  output logic                                replay_last,
  output logic                                replay_wait,
  input  logic                                replay_release
);

  // ---------------------------------------------------------------- table
  logic [HAZARD_SLOTS-1:0]                  valid;
  logic [HAZARD_SLOTS-1:0]                  installed;
  logic [HAZARD_SLOTS-1:0]                  line_known;
  logic [HAZARD_SLOTS-1:0]                  wanted;
  logic [HAZARD_SLOTS-1:0][LINE_BITS-1:0]   line;
  logic [HAZARD_SLOTS-1:0][3:0]             drain;
  logic [HAZARD_SLOTS-1:0]                  snap;
  logic [HAZARD_SLOTS-1:0]                  held_any;
  logic [HAZARD_SLOTS-1:0][ENTRY_BITS-1:0]  held_head;
  logic [HAZARD_SLOTS-1:0][ENTRY_BITS-1:0]  held_tail;
  logic [HAZARD_SLOTS-1:0]                  parked_any;
  logic [HAZARD_SLOTS-1:0][ENTRY_BITS-1:0]  parked_head;
  logic [HAZARD_SLOTS-1:0][ENTRY_BITS-1:0]  parked_tail;

  logic                                     active_valid;
  logic [3:0]                               active;
  logic [HAZARD_SLOTS-1:0]                  active_slot;
  logic                                     following;
  logic                                     following_held;

  // ---------------------------------------------------------------- compare
  logic [HAZARD_SLOTS-1:0] match;

  always_comb begin
    probe_slot = '0;
    for (int h = 0; h < HAZARD_SLOTS; h++) begin
      match[h] = valid[h] && line_known[h] && probe_select[h / PENDING_LINES]
                 && line[h] == probe_line[h / PENDING_LINES];
      if (match[h]) begin
        probe_slot = probe_slot | 4'(h);
      end
    end
    probe_hit = |match;
  end

  // A miss names its stall entry only, so the line is read back from the stall
  // buffer. Until it arrives, new lookups to that slice wait at dispatch.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_unknown[s] = |(valid[s*PENDING_LINES +: PENDING_LINES] & ~line_known[s*PENDING_LINES +: PENDING_LINES]);
    end
  end

  // ---------------------------------------------------------------- line fetch
  logic [3:0] fetch_pick;
  logic [3:0] fetch_slot;

  always_comb begin
    fetch_pick = '0;
    for (int h = HAZARD_SLOTS - 1; h >= 0; h--) begin
      if (wanted[h]) begin
        fetch_pick = 4'(h);
      end
    end
  end

  assign fetch_valid = |wanted;
  assign fetch_entry = held_head[fetch_pick];

  always_ff @(posedge clk) begin
    if (fetch_grant) begin
      fetch_slot <= fetch_pick;
    end
  end

  // ---------------------------------------------------------------- slot updates
  for (genvar h = 0; h < HAZARD_SLOTS; h++) begin : g_slot
    localparam int S = h / PENDING_LINES;
    localparam int P = h % PENDING_LINES;

    logic create;
    logic held_append;
    logic park_append;
    logic mine;
    logic pop_held;
    logic pop_parked;
    logic follow_held;
    logic follow_parked;
    logic release_now;
    logic install;
    logic fetched;

    assign create      = result_valid[S] && result_code[S] == RES_MISS && result_pend[S] == 2'(P);
    assign held_append = result_valid[S] && result_code[S] == RES_HELD && result_pend[S] == 2'(P);
    assign park_append = park_valid && park_slot == 4'(h);
    assign mine        = active_slot[h];
    assign pop_held    = replay_pop && mine && held_any[h];
    assign pop_parked  = replay_pop && mine && !held_any[h];
    assign follow_held   = following && mine && following_held;
    assign follow_parked = following && mine && !following_held;
    assign release_now = replay_release && mine;
    assign install     = install_valid[S] && install_pend[S] == 2'(P);
    assign fetched     = fetch_return && fetch_slot == 4'(h);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[h]      <= 1'b0;
        installed[h]  <= 1'b0;
        line_known[h] <= 1'b0;
        wanted[h]     <= 1'b0;
        drain[h]      <= '0;
        snap[h]       <= 1'b0;
        held_any[h]   <= 1'b0;
        parked_any[h] <= 1'b0;
      end else begin
        if (create) begin
          valid[h] <= 1'b1;
        end else if (release_now) begin
          valid[h] <= 1'b0;
        end

        if (create) begin
          line_known[h] <= 1'b0;
        end else if (fetched) begin
          line_known[h] <= 1'b1;
        end

        if (create) begin
          wanted[h] <= 1'b1;
        end else if (fetch_grant && fetch_pick == 4'(h)) begin
          wanted[h] <= 1'b0;
        end

        // An install may in principle be seen before its miss result.
        if (install) begin
          installed[h] <= 1'b1;
        end else if (release_now) begin
          installed[h] <= 1'b0;
        end

        // The count of earlier lookups is taken a cycle after the entry opens,
        // so that it does not wait for the send decision of that cycle.
        snap[h] <= create || retry_sent[S];
        if (snap[h]) begin
          drain[h] <= outstanding_kept[S];
        end else if (result_valid[S] && drain[h] != 4'd0) begin
          drain[h] <= drain[h] - 4'd1;
        end

        // held list
        if (create) begin
          held_any[h] <= 1'b1;
        end else if (pop_held && held_head[h] == held_tail[h]) begin
          held_any[h] <= held_append;
        end else if (held_append) begin
          held_any[h] <= 1'b1;
        end

        // parked list
        if (pop_parked && parked_head[h] == parked_tail[h]) begin
          parked_any[h] <= park_append;
        end else if (park_append) begin
          parked_any[h] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fetched) begin
        line[h] <= fetch_line;
      end

      // A pop of a list with more than one entry moves the head at the next
      // edge, from the link read in between.
      if (create) begin
        held_head[h] <= result_entry[S];
      end else if (pop_held && held_head[h] == held_tail[h]) begin
        held_head[h] <= result_entry[S];
      end else if (follow_held) begin
        held_head[h] <= replay_next;
      end else if (held_append && !held_any[h]) begin
        held_head[h] <= result_entry[S];
      end
      if (create || held_append) begin
        held_tail[h] <= result_entry[S];
      end

      if (pop_parked && parked_head[h] == parked_tail[h]) begin
        parked_head[h] <= park_entry;
      end else if (follow_parked) begin
        parked_head[h] <= replay_next;
      end else if (park_append && !parked_any[h]) begin
        parked_head[h] <= park_entry;
      end
      if (park_append) begin
        parked_tail[h] <= park_entry;
      end
    end
  end

  // ---------------------------------------------------------------- list links
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      held_link_valid[s] = result_valid[s] && result_code[s] == RES_HELD
                           && held_any[s * PENDING_LINES + int'(result_pend[s])];
      held_link_entry[s] = held_tail[s * PENDING_LINES + int'(result_pend[s])];
    end
    park_link_valid = park_valid && parked_any[park_slot];
    park_link_entry = parked_tail[park_slot];
  end

  // ---------------------------------------------------------------- replay engine
  // One installed line is replayed at a time, its held list first. Its parked
  // list waits until every lookup that could still add to the held list has
  // returned, so the last replay is known when it is sent.
  logic [HAZARD_SLOTS-1:0] ready;
  logic [3:0]              pick;
  logic                    lists_empty;
  logic                    drained;

  always_comb begin
    ready = valid & installed & line_known;
    pick  = '0;
    for (int h = HAZARD_SLOTS - 1; h >= 0; h--) begin
      if (ready[h]) begin
        pick = 4'(h);
      end
    end
  end

  // The active slot is also kept one-hot, which selects its lists by AND-OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active       <= '0;
      active_slot  <= '0;
    end else if (!active_valid) begin
      active_valid <= |ready;
      active       <= pick;
      active_slot  <= ready & ~(ready - HAZARD_SLOTS'(1));
    end else if (replay_release) begin
      active_valid <= 1'b0;
      active_slot  <= '0;
    end
  end

  logic                  active_held;
  logic                  active_parked;
  logic                  active_drained;
  logic                  active_held_single;
  logic                  active_parked_single;
  logic [ENTRY_BITS-1:0] active_held_head;
  logic [ENTRY_BITS-1:0] active_parked_head;

  always_comb begin
    active_held          = 1'b0;
    active_parked        = 1'b0;
    active_drained       = 1'b0;
    active_held_single   = 1'b0;
    active_parked_single = 1'b0;
    active_held_head     = '0;
    active_parked_head   = '0;
    for (int h = 0; h < HAZARD_SLOTS; h++) begin
      if (active_slot[h]) begin
        active_held          = active_held | held_any[h];
        active_parked        = active_parked | parked_any[h];
        active_drained       = active_drained | (drain[h] == 4'd0 && !snap[h]);
        active_held_single   = active_held_single | (held_head[h] == held_tail[h]);
        active_parked_single = active_parked_single | (parked_head[h] == parked_tail[h]);
        active_held_head     = active_held_head | held_head[h];
        active_parked_head   = active_parked_head | parked_head[h];
      end
    end
  end

  // Readiness is registered, so that the pop does not wait for the list
  // selection. A pop sets following or empties a list, and a retry sent to a
  // slice reloads its drain counts, so both clear the register for a cycle.
  // Nothing else clears readiness without a pop.
  logic ready_base;
  logic ready_kept;

  assign ready_base = active_valid && (active_held || (active_parked && drained));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      following  <= 1'b0;
      ready_kept <= 1'b0;
    end else begin
      following  <= replay_pop && (active_held ? !active_held_single : !active_parked_single);
      ready_kept <= ready_base && !replay_pop && retry_sent == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pop) begin
      following_held <= active_held;
    end
  end

  assign drained      = active_drained;
  assign lists_empty  = !active_held && !active_parked && !(park_valid && active_slot[park_slot]);
  assign replay_ready = ready_kept;
  assign replay_entry = active_held ? active_held_head : active_parked_head;
  assign replay_slot  = active;
  assign replay_last  = active_valid && lists_empty && drained;

  // ---------------------------------------------------------------- replay wait
  // The wait for earlier lookups is registered, so that the replay issue does
  // not follow the list selection. It is formed for the lists as they stand
  // after this cycle's pop, with appends left out and a retry send taken as a
  // reload of the drain count. It can only be set too often, which delays a
  // replay by a cycle, and never lets a last replay go early.
  logic empty_after;

  always_comb begin
    if (!replay_pop) begin
      empty_after = !active_held && !active_parked;
    end else if (active_held) begin
      empty_after = active_held_single && !active_parked;
    end else begin
      empty_after = active_parked_single;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait <= 1'b0;
    end else begin
      replay_wait <= active_valid && empty_after && (!active_drained || retry_sent != '0);
    end
  end

endmodule
