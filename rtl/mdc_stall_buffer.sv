// ============================================================================
// mdc_stall_buffer.sv : stalled-request storage, free list and list links
// ============================================================================

module mdc_stall_buffer
  import mdc_pkg::*;
#(
  parameter int LINK_PORTS = 2,
  parameter int DATA_BITS  = 128
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // allocation
  output logic                                    alloc_ready,
  output logic [ENTRY_BITS-1:0]                   alloc_entry,

  // release on a hit
  input  logic [SLICES-1:0]                       free_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]       free_entry,
  output logic                                    empty,

  // entry storage
  input  logic                                    write_enable,
  input  logic [ENTRY_BITS-1:0]                   write_entry,
  input  logic [DATA_BITS-1:0]                    write_data,
  input  logic                                    read_enable,
  input  logic [ENTRY_BITS-1:0]                   read_entry,
  output logic [DATA_BITS-1:0]                    read_data,

  // list links
  input  logic [LINK_PORTS-1:0]                   link_valid,
  input  logic [LINK_PORTS-1:0][ENTRY_BITS-1:0]   link_entry,
  input  logic [LINK_PORTS-1:0][ENTRY_BITS-1:0]   link_next,
  input  logic [ENTRY_BITS-1:0]                   follow_entry,
  output logic [ENTRY_BITS-1:0]                   follow_next
);

  localparam int HALF_BITS = DATA_BITS / 2;

  // ---------------------------------------------------------------- storage macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    mdc_rf_stall u_rf (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_entry),
      .read_data     (read_data[m*HALF_BITS +: HALF_BITS]),
      .write_enable  (write_enable),
      .write_address (write_entry),
      .write_data    (write_data[m*HALF_BITS +: HALF_BITS])
    );
  end

  // ---------------------------------------------------------------- free list
  // The next free entry is chosen a cycle ahead, in every cycle, so that the
  // late decision to allocate drives nothing here. The search skips the
  // current candidate and the candidate of the previous cycle, which leaves
  // the free map only when its stall-buffer write is done. Both are kept as
  // registered one-hot masks, so that no decoder sits ahead of the search.
  // With two free entries or fewer the candidate is offered every other or
  // third cycle.
  // The empty flag is taken from the registered map, a cycle after the map,
  // so that it does not follow the free decoders.
  logic [STALL_ENTRIES-1:0] available;
  logic [STALL_ENTRIES-1:0] candidate_mask;
  logic [STALL_ENTRIES-1:0] previous_mask;
  logic [STALL_ENTRIES-1:0] taken_mask;
  logic [STALL_ENTRIES-1:0] search;
  logic [STALL_ENTRIES-1:0] freed;
  logic [STALL_ENTRIES-1:0] found_mask;
  logic [ENTRY_BITS-1:0]    found_entry;
  logic                     found;

  assign search     = available & ~candidate_mask & ~previous_mask;
  assign taken_mask = write_enable ? previous_mask : '0;

  // lowest set bit, eight groups of sixteen
  logic [7:0]                 group_any;
  logic [7:0][3:0]            group_low;
  logic [7:0][15:0]           group_first;
  logic [7:0]                 group_pick_mask;
  logic [2:0]                 group_pick;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |search[g*16 +: 16];
      group_first[g] = search[g*16 +: 16] & (~search[g*16 +: 16] + 16'd1);
      group_low[g]   = '0;
      for (int b = 15; b >= 0; b--) begin
        if (search[g*16 + b]) begin
          group_low[g] = 4'(b);
        end
      end
    end
    group_pick_mask = group_any & (~group_any + 8'd1);
    group_pick      = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
    for (int g = 0; g < 8; g++) begin
      found_mask[g*16 +: 16] = group_pick_mask[g] ? group_first[g] : '0;
    end
    found       = |group_any;
    found_entry = {group_pick, group_low[group_pick]};
  end

  always_comb begin
    freed = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (free_valid[s]) begin
        freed[free_entry[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available      <= '1;
      alloc_ready    <= 1'b0;
      alloc_entry    <= '0;
      candidate_mask <= '0;
      previous_mask  <= '0;
      empty          <= 1'b1;
    end else begin
      available      <= (available & ~taken_mask) | freed;
      previous_mask  <= candidate_mask;
      empty          <= &available;
      alloc_ready    <= found;
      alloc_entry    <= found_entry;
      candidate_mask <= found_mask;
    end
  end

  // ---------------------------------------------------------------- list links
  logic [STALL_ENTRIES-1:0][ENTRY_BITS-1:0] next_entry;
  logic [LINK_PORTS-1:0][STALL_ENTRIES-1:0] link_select;

  // Links are written a cycle late. A link is read only when the entry before
  // it is followed, which is the cycle after that entry leaves a list with more
  // than one entry, and that is at least a cycle after the link was made.
  logic [LINK_PORTS-1:0]                 link_late_valid;
  logic [LINK_PORTS-1:0][ENTRY_BITS-1:0] link_late_entry;
  logic [LINK_PORTS-1:0][ENTRY_BITS-1:0] link_late_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_late_valid <= '0;
    end else begin
      link_late_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_late_entry <= link_entry;
    link_late_next  <= link_next;
  end

  for (genvar p = 0; p < LINK_PORTS; p++) begin : g_link_decode
    assign link_select[p] = link_late_valid[p] ? STALL_ENTRIES'(1) << link_late_entry[p] : '0;
  end

  // The ports never name the same entry in one cycle, since an entry sits on
  // one list at most, so their values are merged without priority.
  for (genvar e = 0; e < STALL_ENTRIES; e++) begin : g_next
    logic [LINK_PORTS-1:0] hit;
    logic [ENTRY_BITS-1:0] value;

    for (genvar p = 0; p < LINK_PORTS; p++) begin : g_port
      assign hit[p] = link_select[p][e];
    end

    always_comb begin
      value = '0;
      for (int p = 0; p < LINK_PORTS; p++) begin
        value = value | (hit[p] ? link_late_next[p] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (|hit) begin
        next_entry[e] <= value;
      end
    end
  end

  // A list head read here is followed in the next cycle only, so the entry is
  // taken every cycle. It is kept one-hot, so the link is read through an
  // AND-OR without a select fan-out tree.
  logic [STALL_ENTRIES-1:0] follow_select;

  always_ff @(posedge clk) begin
    follow_select <= STALL_ENTRIES'(1) << follow_entry;
  end

  always_comb begin
    follow_next = '0;
    for (int e = 0; e < STALL_ENTRIES; e++) begin
      follow_next = follow_next | (follow_select[e] ? next_entry[e] : '0);
    end
  end

endmodule
