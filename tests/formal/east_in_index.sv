// ============================================================================
// east_in_index.sv : proof harness, the east input's registered table index
// ============================================================================
// header_index is a register of its own that must equal the index bits of
// header, the mux of the input register and queue entry 0, in every cycle
// after the first clock edge, whatever the inputs, reset included. Its
// one-hot groups header_index_low and header_index_high must equal the
// decode of its bits 2:0 and 6:3 in the same cycles (east_in_index.sby).
module east_in_index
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
  logic               header_valid;
  logic [19:0]        header;
  logic [ORT_BITS-1:0] header_index;
  logic [7:0]         header_index_low;
  logic [15:0]        header_index_high;
  logic               beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic               east_rsp_crd;
  logic               east_rdata_crd;

  mdc_east_in u_east_in (
    .clk, .rst_n, .test_mode,
    .east_rsp_valid, .east_rsp_hdr, .east_rsp_crd,
    .east_rdata_valid, .east_rdata_data, .east_rdata_crd,
    .header_valid, .header, .header_index, .header_index_low, .header_index_high,
    .header_take (header_take_in && header_valid),
    .beat_valid, .beat_data, .beat_take
  );

  logic started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assert (header_index == header[ORT_BITS+1:2]);
      assert (header_index_low == 8'(1 << header_index[2:0]));
      assert (header_index_high == 16'(1 << header_index[6:3]));
    end
  end
endmodule

