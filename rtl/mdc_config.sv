// ============================================================================
// mdc_config.sv : configuration registers and local responses
// ============================================================================

module mdc_config
  import mdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // configuration packets and refused requests from dispatch
  input  logic                     config_valid,
  input  logic                     config_write,
  input  logic [7:0]               config_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              config_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [HOST_TAG_BITS-1:0] config_tag,
  input  logic                     refuse_valid,
  input  logic                     refuse_read,
  input  logic [HOST_TAG_BITS-1:0] refuse_tag,
  output logic                     loc_free,

  // local response toward the west output
  output logic                     loc_valid,
  output logic [RSP_HDR_BITS-1:0]  loc_hdr,
  output logic [63:0]              loc_data,
  input  logic                     loc_ready,

  // register values
  output logic                     enable,
  output logic                     sensor_enable,
  output logic [ADDR_BITS-1:0]     meta_base,

  // flush
  output logic                     flush_request,
  input  logic                     flush_busy,
  input  logic                     flush_complete,

  // status sources
  input  logic [SLICES-1:0]        slice_empty,
  input  logic                     bad_rsp,
  input  logic [9:0]               sensor_code,
  input  logic [15:0]              sensor_count
);

  // ---------------------------------------------------------------- status
  logic        empty;
  logic [15:0] bad_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty     <= 1'b1;
      bad_count <= '0;
    end else begin
      empty <= &slice_empty;
      if (bad_rsp && bad_count != 16'hFFFF) begin
        bad_count <= bad_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------- register read
  logic [63:0] read_value;
  logic        known;

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    case (config_index)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value = {62'd0, sensor_enable, enable};
      REG_META_BASE: read_value = {12'd0, meta_base, 6'd0};
      REG_FLUSH:     read_value = '0;
      REG_STATUS:    read_value = {32'd0, bad_count, 13'd0, empty, flush_complete, flush_busy};
      REG_SENSOR:    read_value = {32'd0, sensor_count, 6'd0, sensor_code};
      default:       known      = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------- register write
  // Writes to ID, STATUS and SENSOR are refused like unknown indices.
  logic write_ctrl;
  logic write_base;
  logic write_flush;
  logic base_allowed;
  logic write_error;

  assign write_ctrl   = config_valid && config_write && config_index == REG_CTRL;
  assign write_base   = config_valid && config_write && config_index == REG_META_BASE;
  assign write_flush  = config_valid && config_write && config_index == REG_FLUSH;
  assign base_allowed = !enable && empty && !flush_busy;

  assign flush_request = write_flush && !flush_busy && config_wdata[0];

  always_comb begin
    case (config_index)
      REG_CTRL:      write_error = 1'b0;
      REG_META_BASE: write_error = !base_allowed;
      REG_FLUSH:     write_error = flush_busy;
      default:       write_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      sensor_enable <= 1'b0;
      meta_base     <= '0;
    end else begin
      if (write_ctrl) begin
        enable        <= config_wdata[0];
        sensor_enable <= config_wdata[1];
      end
      if (write_base && base_allowed) begin
        meta_base <= config_wdata[51:6];
      end
    end
  end

  // ---------------------------------------------------------------- local response
  rsp_hdr_t response;

  always_comb begin
    response = '0;
    if (refuse_valid) begin
      response.opcode = refuse_read ? RSP_DATA : RSP_CMP;
      response.tag    = refuse_tag;
      response.status = STATUS_ERROR;
    end else begin
      response.opcode = config_write ? RSP_CMP : RSP_DATA;
      response.tag    = config_tag;
      response.status = (config_write ? write_error : !known) ? STATUS_ERROR : STATUS_OK;
    end
  end

  assign loc_free = !loc_valid || loc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_valid <= 1'b0;
    end else if (config_valid || refuse_valid) begin
      loc_valid <= 1'b1;
    end else if (loc_ready) begin
      loc_valid <= 1'b0;
    end
  end

  // The payload loads whenever the response register is free, so the packet
  // valids drive only loc_valid.
  always_ff @(posedge clk) begin
    if (loc_free) begin
      loc_hdr  <= response;
      loc_data <= refuse_valid || config_write ? 64'd0 : read_value;
    end
  end

endmodule
