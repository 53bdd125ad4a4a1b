// ============================================================================
// mdc_slice_state.sv : valid, dirty and pseudo-LRU registers
// ============================================================================

module mdc_slice_state
  import mdc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // lookup read port
  input  logic [SET_BITS-1:0] lookup_set,
  output logic [WAYS-1:0]     lookup_valid,

  // maintenance read port
  input  logic [SET_BITS-1:0] maintenance_set,
  output logic [WAYS-1:0]     maintenance_valid,
  output logic [WAYS-1:0]     maintenance_dirty,
  output logic [2:0]          maintenance_lru,

  // hit
  input  logic                touch,
  input  logic [SET_BITS-1:0] touch_set,
  input  logic [1:0]          touch_way,
  input  logic                touch_dirty,

  // install
  input  logic                install,
  input  logic [SET_BITS-1:0] install_set,
  input  logic [1:0]          install_way,

  // flush
  input  logic                invalidate_all,

  output logic                touch_pending,
  output logic                empty
);

  logic [WAYS-1:0] valid [SETS];
  logic [WAYS-1:0] dirty [SETS];
  logic [2:0]      lru   [SETS];

  logic                touch_update;
  logic [SET_BITS-1:0] touch_update_set;
  logic [1:0]          touch_update_way;
  logic                touch_update_dirty;

  // ---------------------------------------------------------------- hit register
  // A hit changes dirty and pseudo-LRU bits one cycle after S5, to keep the wide
  // update decode off the tag compare. Valid bits never change on a hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_update <= 1'b0;
    end else begin
      touch_update <= touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_update_set   <= touch_set;
    touch_update_way   <= touch_way;
    touch_update_dirty <= touch_dirty;
  end

  assign touch_pending = touch_update;

  // ---------------------------------------------------------------- read ports
  assign lookup_valid      = valid[lookup_set];
  assign maintenance_valid = valid[maintenance_set];
  assign maintenance_dirty = dirty[maintenance_set];
  assign maintenance_lru   = lru[maintenance_set];

  // ---------------------------------------------------------------- valid and dirty
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate_all) begin
      for (int s = 0; s < SETS; s++) begin
        valid[s] <= '0;
        dirty[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int k = 0; k < WAYS; k++) begin
          if (install && install_set == SET_BITS'(s) && install_way == 2'(k)) begin
            valid[s][k] <= 1'b1;
            dirty[s][k] <= 1'b0;
          end else if (touch_update && touch_update_dirty && touch_update_set == SET_BITS'(s)
                       && touch_update_way == 2'(k)) begin
            dirty[s][k] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- pseudo-LRU
  // Bit 0 points at the older half, bits 1 and 2 at the older way of each half.
  // No reset is needed, because every way of a set is installed, and so touched,
  // before the set is full and its bits choose a victim.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (install && install_set == SET_BITS'(s)) begin
        lru[s][0] <= !install_way[1];
        if (install_way[1]) begin
          lru[s][2] <= !install_way[0];
        end else begin
          lru[s][1] <= !install_way[0];
        end
      end else if (touch_update && touch_update_set == SET_BITS'(s)) begin
        lru[s][0] <= !touch_update_way[1];
        if (touch_update_way[1]) begin
          lru[s][2] <= !touch_update_way[0];
        end else begin
          lru[s][1] <= !touch_update_way[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= 1'b1;
      for (int s = 0; s < SETS; s++) begin
        if (|valid[s]) begin
          empty <= 1'b0;
        end
      end
    end
  end

endmodule
