// ============================================================================
// mdc_slice_flush.sv : flush walk over every line of the slice
// ============================================================================

module mdc_slice_flush
  import mdc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                flush_start,
  output logic                flush_done,
  output logic                busy,

  // set under the walk
  input  logic                pipe_empty,
  output logic [SET_BITS-1:0] walk_set,
  output logic [1:0]          walk_way,
  input  logic [WAYS-1:0]     set_valid,
  input  logic [WAYS-1:0]     set_dirty,

  // writeback of a dirty line
  input  logic                writeback_free,
  input  logic [1:0]          writeback_free_index,
  output logic                array_read,
  output logic                capture,
  output logic [1:0]          capture_buf,
  output logic                invalidate_all,

  // completion
  input  logic                queue_empty,
  input  logic                writeback_idle,
  input  logic                slice_empty
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    PICK,
    READ,
    CAPTURE,
    FINISH
  } flush_state_t;

  flush_state_t    state;
  logic            start;
  logic [WAYS-1:0] dirty_ways;
  logic [1:0]      first_way;

  // ---------------------------------------------------------------- start pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= flush_start;
    end
  end

  // ---------------------------------------------------------------- walk
  // The dirty ways of a set are registered in one cycle and written back one by
  // one from that register, so no state read lies on the macro address path.
  always_comb begin
    first_way = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (dirty_ways[k]) begin
        first_way = 2'(k);
      end
    end
  end

  // Valid and dirty bits are cleared together in FINISH, once every set has been read.
  assign array_read     = state == READ;
  assign capture        = state == CAPTURE;
  assign invalidate_all = state == FINISH;
  assign busy           = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      walk_set   <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        IDLE: begin
          walk_set <= '0;
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          state <= PICK;
        end
        PICK: begin
          if (dirty_ways == '0) begin
            walk_set <= walk_set + 1'b1;
            if (&walk_set) begin
              state <= FINISH;
            end else begin
              state <= SCAN;
            end
          end else if (writeback_free && pipe_empty) begin
            state <= READ;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= PICK;
        end
        default: begin
          if (queue_empty && writeback_idle && slice_empty) begin
            flush_done <= 1'b1;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      dirty_ways <= set_valid & set_dirty;
    end else if (state == PICK && dirty_ways != '0 && writeback_free && pipe_empty) begin
      dirty_ways[first_way] <= 1'b0;
    end
    if (state == PICK) begin
      walk_way    <= first_way;
      capture_buf <= writeback_free_index;
    end
  end

endmodule
