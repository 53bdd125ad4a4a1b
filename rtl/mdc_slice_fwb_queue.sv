// ============================================================================
// mdc_slice_fwb_queue.sv : in-order queue of fills and writebacks
// ============================================================================

module mdc_slice_fwb_queue
  import mdc_pkg::*;
#(
  parameter int LINE_BUFFERS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // entries
  input  logic                                   push_fill,
  input  logic [1:0]                             fill_index,
  input  logic                                   push_writeback,
  input  logic [1:0]                             writeback_index,
  input  logic [LINE_BUFFERS-1:0][LINE_BITS-1:0] fill_line,
  input  logic [LINE_BUFFERS-1:0][LINE_BITS-1:0] writeback_line,

  // head toward the top
  input  logic                                   fwb_pop,
  output logic                                   fwb_valid,
  output logic                                   fwb_write,
  output logic [1:0]                             fwb_buf,
  output logic [LINE_BITS-1:0]                   fwb_line,
  output logic                                   accept,
  output logic [1:0]                             accept_buf,
  output logic                                   empty
);

  // One fill and one writeback for each pair of buffers can wait at a time.
  localparam int DEPTH        = 2 * LINE_BUFFERS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [2:0]              entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic       fill_waiting;
  logic [1:0] fill_waiting_index;
  logic       push;
  logic [2:0] push_entry;
  logic       popped;
  logic       take;
  logic [2:0] head;

  // ---------------------------------------------------------------- queue
  // A fill enters one cycle after its miss in S5, to keep the queue off the tag path.
  // Writebacks come from an install or the flush walk, which both drain the pipeline
  // first, so a fill and a writeback never push in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting <= 1'b0;
    end else begin
      fill_waiting <= push_fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_waiting_index <= fill_index;
  end

  assign push       = fill_waiting || push_writeback;
  assign push_entry = push_writeback ? {1'b1, writeback_index} : {1'b0, fill_waiting_index};
  assign head       = entries[read_pointer];
  assign take       = count != '0 && (!fwb_valid || popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  // ---------------------------------------------------------------- output register
  // The pop is registered at the pin, so the entry shown in the cycle after a pop is
  // the one already taken, and the next entry appears one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= fwb_pop && fwb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwb_valid <= 1'b0;
      fwb_write <= 1'b0;
      fwb_buf   <= '0;
      fwb_line  <= '0;
    end else if (take) begin
      fwb_valid <= 1'b1;
      fwb_write <= head[2];
      fwb_buf   <= head[1:0];
      fwb_line  <= head[2] ? writeback_line[head[1:0]] : fill_line[head[1:0]];
    end else if (popped) begin
      fwb_valid <= 1'b0;
    end
  end

  assign accept     = popped && fwb_write;
  assign accept_buf = fwb_buf;
  assign empty      = count == '0 && !fwb_valid && !fill_waiting;

endmodule
