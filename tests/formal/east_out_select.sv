// ============================================================================
// east_out_select.sv : proof harness, the east output's merge selects
// ============================================================================
// merge_select must equal {wb_pull[2], wb_pull[0], wdq_pop} in every cycle
// after a reset, whatever the inputs (east_out_select.sby).
module east_out_select
  import mdc_pkg::*;
(
  input logic                              clk,
  input logic                              rst_n,
  input logic                              test_mode,
  input logic                              send_valid,
  input logic                              send_write,
  input logic [ADDR_BITS-1:0]              send_addr,
  input logic [ORT_BITS-1:0]               send_index,
  input logic                              order_push,
  input logic                              order_west,
  input logic [1:0]                        order_slice,
  input logic                              order_discard,
  input logic                              wdq_valid,
  input logic [BEAT_BITS-1:0]              wdq_data,
  input logic [SLICES-1:0]                 wb_valid,
  input logic [SLICES-1:0][BEAT_BITS-1:0]  wb_data,
  input logic                              east_wdata_crd
);
  logic                    east_req_valid;
  logic [REQ_HDR_BITS-1:0] east_req_hdr;
  logic                    order_ready;
  logic                    wdq_pop;
  logic [SLICES-1:0]       wb_pull;
  logic                    east_wdata_valid;
  logic [BEAT_BITS-1:0]    east_wdata_data;

  mdc_east_out u_east_out (.*);

  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_east_out.merge_select == {wb_pull[2], wb_pull[0], wdq_pop});
    end
  end
endmodule

