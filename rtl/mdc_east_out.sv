// ============================================================================
// mdc_east_out.sv : east request register and write-data lane
// ============================================================================

module mdc_east_out
  import mdc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // header from the arbiter
  input  logic                              send_valid,
  input  logic                              send_write,
  input  logic [ADDR_BITS-1:0]              send_addr,
  input  logic [ORT_BITS-1:0]               send_index,
  output logic                              east_req_valid,
  output logic [REQ_HDR_BITS-1:0]           east_req_hdr,

  // write-data order
  input  logic                              order_push,
  input  logic                              order_west,
  input  logic [1:0]                        order_slice,
  input  logic                              order_discard,
  output logic                              order_ready,

  // beat sources
  input  logic                              wdq_valid,
  input  logic [BEAT_BITS-1:0]              wdq_data,
  output logic                              wdq_pop,
  input  logic [SLICES-1:0]                 wb_valid,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]  wb_data,
  output logic [SLICES-1:0]                 wb_pull,

  // east write data
  output logic                              east_wdata_valid,
  output logic [BEAT_BITS-1:0]              east_wdata_data,
  input  logic                              east_wdata_crd
);

  // ---------------------------------------------------------------- east request
  logic header_clk;

  mdc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (send_valid),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_req_valid <= 1'b0;
    end else begin
      east_req_valid <= send_valid;
    end
  end

  always_ff @(posedge header_clk) begin
    east_req_hdr <= {28'b0, send_addr, 9'b0, send_index, 2'b00, META_NOOP,
                     send_write ? OP_MEM_WR : OP_MEM_RD};
  end

  // ---------------------------------------------------------------- order queue
  // Each entry stands for the two beats of one east write header, taken from
  // the west queue (west) or from a slice, or taken and dropped (discard).
  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 4;

  logic [DEPTH-1:0][2:0]   source;
  logic [DEPTH-1:0]        discard;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;
  logic [POINTER_BITS-1:0] occupancy;
  logic [POINTER_BITS-1:0] occupancy_next;
  logic [2:0]              first;
  logic [2:0]              second;
  logic                    first_discard;
  logic                    complete;

  assign head_next      = head + POINTER_BITS'(complete);
  assign tail_next      = tail + POINTER_BITS'(order_push);
  assign occupancy      = tail - head;
  assign occupancy_next = tail_next - head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      order_ready <= 1'b0;
    end else begin
      head        <= head_next;
      tail        <= tail_next;
      order_ready <= occupancy_next != POINTER_BITS'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      source[tail[2:0]]  <= {order_west, order_slice};
      discard[tail[2:0]] <= order_discard;
    end
  end

  assign first         = source[head[2:0]];
  assign second        = source[3'(head[2:0] + 3'd1)];
  assign first_discard = discard[head[2:0]];

  // ---------------------------------------------------------------- beat capture
  // A pull is a registered ready. A beat moves in every cycle in which its
  // source shows valid and the pull is set. Beats of the west queue and of
  // the west slices (0 and 2) are merged into one register west of the
  // sensor, so that a single 256-bit bus crosses the centre. Beats of the
  // east slices leave a register at their pins and go straight to the
  // output mux. Since a pull never changes source while another is in
  // flight, the two paths never deliver in one cycle. Only one source is
  // pulled at a time, so the pulls alone select the beat.
  logic                 west_pulled;
  logic [1:0]           west_slice_pulled;
  logic                 merge_load;
  logic                 west_taken;
  logic [BEAT_BITS-1:0] west_beat;
  logic [BEAT_BITS-1:0] west_beat_inverted;
  logic [1:0]           east_slice_taken;
  logic                 west_clk;
  logic                 captured;
  logic [BEAT_BITS-1:0] captured_beat;

  assign west_pulled          = wdq_valid && wdq_pop;
  assign west_slice_pulled[0] = wb_valid[0] && wb_pull[0];
  assign west_slice_pulled[1] = wb_valid[2] && wb_pull[2];
  assign merge_load           = west_pulled || west_slice_pulled != '0;

  mdc_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (merge_load),
    .test_mode (test_mode),
    .gated_clk (west_clk)
  );

  // The merge register and the output register hold their beats inverted.
  // The library's flip-flops have a QN output only, and this way neither
  // the output mux nor the port needs an inverter on each bit.
  // The merge sits west of the sensor and the pull registers at the east
  // end, so the merge takes its selects from copies of them that the
  // placer can put beside it. Both sets are kept, or synthesis merges them.
  logic [2:0] merge_select;

  always_ff @(posedge west_clk) begin
    west_beat_inverted <= ~(({BEAT_BITS{merge_select[0]}} & wdq_data)
                          | ({BEAT_BITS{merge_select[1]}} & wb_data[0])
                          | ({BEAT_BITS{merge_select[2]}} & wb_data[2]));
  end

  assign west_beat = ~west_beat_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_taken <= 1'b0;
    end else begin
      west_taken <= merge_load;
    end
  end

  assign east_slice_taken[0] = wb_valid[1] && wb_pull[1];
  assign east_slice_taken[1] = wb_valid[3] && wb_pull[3];
  assign captured            = west_taken || east_slice_taken != '0;

  always_comb begin
    captured_beat = ({BEAT_BITS{west_taken}} & west_beat)
                  | ({BEAT_BITS{wb_pull[1]}} & wb_data[1])
                  | ({BEAT_BITS{wb_pull[3]}} & wb_data[3]);
  end

  // ---------------------------------------------------------------- write data credits
  // A credit is taken as a beat is pulled, and given back when the beat
  // turns out to belong to a discarded write. The flags hold for the count
  // after this cycle, so a pull needs two while another is under way.
  logic       wdata_crd_in;
  logic [5:0] credits;
  logic [5:0] credits_next;
  logic       credit_one;
  logic       credit_two;
  logic       credit_ok;
  logic       moved;
  logic       returned;

  assign moved        = merge_load || east_slice_taken != '0;
  assign returned     = captured && first_discard;
  assign credits_next = credits + 6'(wdata_crd_in) + 6'(returned) - 6'(moved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdata_crd_in <= 1'b0;
      credits      <= '0;
      credit_one   <= 1'b0;
      credit_two   <= 1'b0;
    end else begin
      wdata_crd_in <= east_wdata_crd;
      credits      <= credits_next;
      credit_one   <= credits_next != '0;
      credit_two   <= credits_next >= 6'd2;
    end
  end

  // ---------------------------------------------------------------- beat output
  logic beat_done;
  logic send_beat;
  logic data_clk;

  assign complete  = captured && beat_done;
  assign send_beat = captured && !first_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_done        <= 1'b0;
      east_wdata_valid <= 1'b0;
    end else begin
      beat_done        <= beat_done ^ captured;
      east_wdata_valid <= send_beat;
    end
  end

  mdc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (send_beat),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  logic [BEAT_BITS-1:0] east_wdata_inverted;

  always_ff @(posedge data_clk) begin
    east_wdata_inverted <= ~captured_beat;
  end

  assign east_wdata_data = ~east_wdata_inverted;

  // ---------------------------------------------------------------- pull sequencing
  // A pull never changes source while another is in flight, because a miss
  // on the first source would let the second overtake it. A slice shows a
  // pulled beat for one more cycle, so its pulls are a cycle apart and no
  // pull is chosen in the cycle of a slice pull. The count below therefore
  // leaves slice pulls out, and the slice valid stays off this path. An
  // east slice beat is captured in the cycle of its pull, and a west slice
  // beat shows in the next cycle as west_taken, like a host beat.
  //
  // A host write is granted only when its two beats are in the west queue,
  // so its pulls need no beat count, and an entry pushed in this cycle is
  // pulled at once to return the west credits early. Slice entries wait a
  // cycle in the queue.
  logic       pull_active;
  logic       pull_west;
  logic       far;
  logic       push_west;
  logic [2:0] first_live;
  logic [2:0] second_live;
  logic       target_west;
  logic [1:0] target_slice;
  logic       target_present;
  logic       pull_next;

  assign pull_active    = wdq_pop || wb_pull != '0;
  assign pull_west      = wdq_pop;
  assign far            = 2'(beat_done) + 2'(west_taken) + 2'(pull_active) >= 2'd2;
  assign push_west      = order_push && order_west;
  assign first_live     = occupancy == '0 ? {1'b1, order_slice} : first;
  assign second_live    = occupancy == POINTER_BITS'(1) ? {1'b1, order_slice} : second;
  assign target_west    = far ? second_live[2] : first_live[2];
  assign target_slice   = far ? second_live[1:0] : first_live[1:0];
  assign target_present = far ? occupancy >= POINTER_BITS'(2) || (occupancy == POINTER_BITS'(1) && push_west)
                              : occupancy != '0 || push_west;
  assign credit_ok      = credit_two || (credit_one && !pull_active);
  assign pull_next      = target_present && (!pull_active || (pull_west && target_west)) && credit_ok;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdq_pop <= 1'b0;
      wb_pull <= '0;
    end else begin
      wdq_pop <= pull_next && target_west;
      for (int s = 0; s < SLICES; s++) begin
        wb_pull[s] <= pull_next && !target_west && target_slice == 2'(s);
      end
    end
  end

  // merge selects: wdq_pop, wb_pull[0] and wb_pull[2] again
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_select <= '0;
    end else begin
      merge_select <= {pull_next && !target_west && target_slice == 2'd2,
                       pull_next && !target_west && target_slice == 2'd0,
                       pull_next && target_west};
    end
  end

endmodule
