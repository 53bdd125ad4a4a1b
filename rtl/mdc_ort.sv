// ============================================================================
// mdc_ort.sv : outstanding table indexed by the east tag
// ============================================================================

module mdc_ort
  import mdc_pkg::*;
#(
  parameter int PAYLOAD_BITS = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // allocation at the east output
  output logic                    free_valid,
  output logic [ORT_BITS-1:0]     free_index,
  input  logic                    alloc,
  input  logic [1:0]              alloc_kind,
  input  logic [PAYLOAD_BITS-1:0] alloc_payload,

  // lookup and release by the response path
  input  logic [7:0]              lookup_low,
  input  logic [15:0]             lookup_high,
  output logic                    lookup_valid,
  output logic [1:0]              lookup_kind,
  output logic [PAYLOAD_BITS-1:0] lookup_payload,
  input  logic                    release_valid,
  input  logic [ORT_BITS-1:0]     release_index
);

  localparam int RECORD_BITS = 2 + PAYLOAD_BITS;

  // ---------------------------------------------------------------- occupancy
  logic [ORT_ENTRIES-1:0] occupied;
  logic [ORT_ENTRIES-1:0] offered;
  logic [ORT_ENTRIES-1:0] taken;
  logic [ORT_ENTRIES-1:0] released;
  logic [ORT_ENTRIES-1:0] candidates;
  logic                   next_valid;
  logic [ORT_BITS-1:0]    next_index;

  always_comb begin
    offered  = '0;
    released = '0;
    offered[free_index]     = free_valid;
    released[release_index] = release_valid;
  end

  assign taken = alloc ? offered : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= (occupied | taken) & ~released;
    end
  end

  // ---------------------------------------------------------------- next free index
  // The index offered in this cycle may be taken before the next edge, so it is
  // left out of the next search. The search then never depends on the grant.
  assign candidates = ~(occupied | offered);

  // Lowest free index by a binary tree, seven levels deep
  localparam int LEVELS = ORT_BITS;

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = ORT_ENTRIES >> l;

    logic [NODES-1:0]               found;
    logic [NODES-1:0][ORT_BITS-1:0] index;

    if (l == 0) begin : g_leaf
      assign found = candidates;
      assign index = '0;
    end else begin : g_node
      for (genvar j = 0; j < NODES; j++) begin : g_pair
        assign found[j] = g_level[l-1].found[2*j] || g_level[l-1].found[2*j+1];
        assign index[j] = g_level[l-1].found[2*j] ? g_level[l-1].index[2*j] :
                          g_level[l-1].index[2*j+1] | ORT_BITS'(1 << (l - 1));
      end
    end
  end

  assign next_valid = g_level[LEVELS].found[0];
  assign next_index = g_level[LEVELS].index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else begin
      free_valid <= next_valid;
      free_index <= next_index;
    end
  end

  // ---------------------------------------------------------------- entries
  // The record is written a cycle after the allocation, which keeps the
  // grant off the 128-way write. A response can read it two cycles after
  // its request has left at the earliest.
  logic                    write_valid;
  logic [ORT_BITS-1:0]     write_index;
  logic [RECORD_BITS-1:0]  write_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    write_index  <= free_index;
    write_record <= {alloc_kind, alloc_payload};
  end

  logic [ORT_ENTRIES-1:0][RECORD_BITS-1:0] entries;

  for (genvar e = 0; e < ORT_ENTRIES; e++) begin : g_entry
    logic                   gated_clk;
    logic [RECORD_BITS-1:0] data;

    mdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_index == ORT_BITS'(e)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_record;
    end

    assign entries[e] = data;
  end

  // ---------------------------------------------------------------- lookup
  // The record is read through a select and an AND-OR, which maps to fewer
  // cells than a 128-way mux tree. The select of each entry is one AND of
  // two registered one-hot groups of the index, bits 2:0 and 6:3.
  logic [ORT_ENTRIES-1:0] lookup_select;
  logic [RECORD_BITS-1:0] record;

  always_comb begin
    record = '0;
    for (int e = 0; e < ORT_ENTRIES; e++) begin
      lookup_select[e] = lookup_low[e % 8] && lookup_high[e / 8];
      record           = record | ({RECORD_BITS{lookup_select[e]}} & entries[e]);
    end
  end

  assign lookup_valid   = |(occupied & lookup_select);
  assign lookup_kind    = record[RECORD_BITS-1 -: 2];
  assign lookup_payload = record[PAYLOAD_BITS-1:0];

endmodule
