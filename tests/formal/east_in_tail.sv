// ============================================================================
// east_in_tail.sv : proof harness, the east input's one-hot beat tail
// ============================================================================
// beat_tail_select must equal the decode of beat_tail[2:0] in every cycle
// after a reset, whatever the inputs (east_in_tail.sby).
module east_in_tail
  import mdc_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    test_mode,
  input logic                    east_rsp_valid,
  input logic [RSP_HDR_BITS-1:0] east_rsp_hdr,
  input logic                    east_rdata_valid,
  input logic [BEAT_BITS-1:0]    east_rdata_data,
  input logic                    header_take_in,
  input logic                    beat_take
);
  logic                 header_valid;
  logic [19:0]          header;
  logic [ORT_BITS-1:0]  header_index;
  logic [7:0]           header_index_low;
  logic [15:0]          header_index_high;
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 east_rsp_crd;
  logic                 east_rdata_crd;

  mdc_east_in u_east_in (
    .clk, .rst_n, .test_mode,
    .east_rsp_valid, .east_rsp_hdr, .east_rsp_crd,
    .east_rdata_valid, .east_rdata_data, .east_rdata_crd,
    .header_valid, .header, .header_index, .header_index_low, .header_index_high,
    .header_take (header_take_in && header_valid),
    .beat_valid, .beat_data, .beat_take
  );

  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (u_east_in.beat_tail_select == 8'(1 << u_east_in.beat_tail[2:0]));
    end
  end
endmodule
