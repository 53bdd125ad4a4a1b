// ============================================================================
// east_arb_operand.sv : proof harness, east arbiter against its frozen RTL
// ============================================================================
// The frozen arbiter (RTL freeze) and the present one see the same inputs
// from reset on; every output must match in every cycle
// (east_arb_operand.sby). The present arbiter leaves write data credits to
// the east output, so writes are offered only while the frozen one holds
// two of them.
module east_arb_operand
  import mdc_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  east_req_crd,
  input logic                                  east_wdata_crd,
  input logic [ADDR_BITS-1:0]                  meta_base,
  input logic                                  write_valid,
  input logic [HOST_TAG_BITS-1:0]              write_tag,
  input logic [ADDR_BITS-1:0]                  write_addr,
  input logic                                  write_drop,
  input logic [SLICES-1:0]                     read_request,
  input logic [SLICES-1:0][HOST_TAG_BITS-1:0]  read_tag,
  input logic [SLICES-1:0][ADDR_BITS-1:0]      read_addr,
  input logic [SLICES-1:0][1:0]                read_value,
  input logic [SLICES-1:0]                     fwb_valid,
  input logic [SLICES-1:0]                     fwb_write,
  input logic [SLICES-1:0][1:0]                fwb_buf,
  input logic [SLICES-1:0][LINE_BITS-1:0]      fwb_line,
  input logic                                  free_valid,
  input logic [ORT_BITS-1:0]                   free_index,
  input logic                                  order_ready,
  input logic                                  writeback_done
);
  localparam int OUT_BITS = 1 + SLICES + SLICES + 1 + 2 + 18 + 1 + 1 + ADDR_BITS + ORT_BITS + 1 + 1 + 2 + 1 + 1;

  logic [OUT_BITS-1:0] present;
  logic [OUT_BITS-1:0] frozen;

  mdc_east_arb u_present (
    .clk, .rst_n, .east_req_crd, .meta_base,
    .write_valid, .write_tag, .write_addr, .write_drop, .write_pop (present[0]),
    .read_request, .read_tag, .read_addr, .read_value, .read_grant (present[SLICES:1]),
    .fwb_valid, .fwb_write, .fwb_buf, .fwb_line, .fwb_pop (present[2*SLICES:SLICES+1]),
    .free_valid, .free_index,
    .alloc (present[2*SLICES+1]), .alloc_kind (present[2*SLICES+3:2*SLICES+2]),
    .alloc_payload (present[2*SLICES+21:2*SLICES+4]),
    .send_valid (present[2*SLICES+22]), .send_write (present[2*SLICES+23]),
    .send_addr (present[2*SLICES+23+ADDR_BITS:2*SLICES+24]),
    .send_index (present[2*SLICES+23+ADDR_BITS+ORT_BITS:2*SLICES+24+ADDR_BITS]),
    .order_ready,
    .order_push (present[OUT_BITS-6]), .order_west (present[OUT_BITS-5]),
    .order_slice (present[OUT_BITS-3:OUT_BITS-4]), .order_discard (present[OUT_BITS-2]),
    .writeback_done, .wb_idle (present[OUT_BITS-1])
  );

  mdc_east_arb_frozen u_frozen (
    .clk, .rst_n, .east_req_crd, .east_wdata_crd, .meta_base,
    .write_valid, .write_tag, .write_addr, .write_drop, .write_pop (frozen[0]),
    .read_request, .read_tag, .read_addr, .read_value, .read_grant (frozen[SLICES:1]),
    .fwb_valid, .fwb_write, .fwb_buf, .fwb_line, .fwb_pop (frozen[2*SLICES:SLICES+1]),
    .free_valid, .free_index,
    .alloc (frozen[2*SLICES+1]), .alloc_kind (frozen[2*SLICES+3:2*SLICES+2]),
    .alloc_payload (frozen[2*SLICES+21:2*SLICES+4]),
    .send_valid (frozen[2*SLICES+22]), .send_write (frozen[2*SLICES+23]),
    .send_addr (frozen[2*SLICES+23+ADDR_BITS:2*SLICES+24]),
    .send_index (frozen[2*SLICES+23+ADDR_BITS+ORT_BITS:2*SLICES+24+ADDR_BITS]),
    .order_ready,
    .order_push (frozen[OUT_BITS-6]), .order_west (frozen[OUT_BITS-5]),
    .order_slice (frozen[OUT_BITS-3:OUT_BITS-4]), .order_discard (frozen[OUT_BITS-2]),
    .writeback_done, .wb_idle (frozen[OUT_BITS-1])
  );

  // Both copies start in reset from one state: the proof script sets every
  // register's initial value to zero, those without a reset included.
  logic started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!write_valid || write_drop || u_frozen.wdata_pair);
    assume (!(u_frozen.candidate_valid && u_frozen.candidate_write) || u_frozen.wdata_pair);
    assert (present == frozen);
    assert (u_present.sum == u_frozen.sum);
    if (u_present.adding) begin
      assert (u_present.operand == u_frozen.operand);
      assert (u_present.carry == u_frozen.carry);
    end
  end
endmodule
