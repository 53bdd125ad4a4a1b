// ============================================================================
// mdc_flush.sv : flush sequencing and quiet detection
// ============================================================================

module mdc_flush
  import mdc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              flush_request,
  input  logic              stall_empty,
  input  logic              stall_write,
  input  logic [SLICES-1:0] slice_idle,
  input  logic [SLICES-1:0] flush_done,
  input  logic              wb_idle,

  output logic              quiet,
  output logic              flush_busy,
  output logic              flush_complete,
  output logic              flush_start
);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_SETTLE
  } flush_state_t;

  // ---------------------------------------------------------------- slice status capture
  logic [SLICES-1:0] idle_seen;
  logic [SLICES-1:0] done_pulse;
  logic              writeback_idle;
  logic              calm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen      <= '0;
      done_pulse     <= '0;
      writeback_idle <= 1'b0;
      calm           <= 1'b0;
    end else begin
      idle_seen      <= slice_idle;
      done_pulse     <= flush_done;
      writeback_idle <= wb_idle;
      calm           <= stall_empty && !stall_write && &idle_seen;
    end
  end

  // Slice idle is seen two registers late and the stall buffer empty flag two
  // cycles after an allocation is written, so both must hold for two cycles.
  assign quiet = stall_empty && !stall_write && &idle_seen && calm;

  // ---------------------------------------------------------------- sequence
  flush_state_t      state;
  logic [SLICES-1:0] done_seen;
  logic [1:0]        settle;

  assign flush_busy = state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= FLUSH_IDLE;
      done_seen      <= '0;
      settle         <= '0;
      flush_complete <= 1'b0;
      flush_start    <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      case (state)
        FLUSH_IDLE: begin
          if (flush_request) begin
            state          <= FLUSH_DRAIN;
            flush_complete <= 1'b0;
          end
        end
        FLUSH_DRAIN: begin
          if (quiet) begin
            state       <= FLUSH_WALK;
            done_seen   <= '0;
            flush_start <= 1'b1;
          end
        end
        FLUSH_WALK: begin
          done_seen <= done_seen | done_pulse;
          if (&(done_seen | done_pulse)) begin
            state  <= FLUSH_SETTLE;
            settle <= 2'd2;
          end
        end
        FLUSH_SETTLE: begin
          // The backend counts the last writeback a cycle or two after the slice
          // reports its walk done, so wb_idle is sampled only after a short wait.
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (writeback_idle) begin
            state          <= FLUSH_IDLE;
            flush_complete <= 1'b1;
          end
        end
        default: state <= FLUSH_IDLE;
      endcase
    end
  end

endmodule
