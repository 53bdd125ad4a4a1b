// ============================================================================
// mdc_reference_pkg.sv : transaction-level reference model of mdc_top
// ============================================================================

package mdc_reference_pkg;

  typedef logic [45:0]  line_addr_t;
  typedef logic [511:0] line_t;

  // ---------------------------------------------------------------- header codes
  localparam logic [1:0] OP_MEM_RD = 2'd0;
  localparam logic [1:0] OP_MEM_WR = 2'd1;
  localparam logic [1:0] OP_CFG_RD = 2'd2;
  localparam logic [1:0] OP_CFG_WR = 2'd3;

  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_CMP  = 2'd1;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_META_BASE = 8'h02;
  localparam logic [7:0] REG_FLUSH     = 8'h03;
  localparam logic [7:0] REG_STATUS    = 8'h04;
  localparam logic [7:0] REG_SENSOR    = 8'h05;

  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4D44_4301;

  // Region size in lines: 2**42 bytes.
  localparam logic [46:0] REGION_LINES = 47'h1 << 36;

  // ---------------------------------------------------------------- memory contents before any write
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic line_t initial_line(line_addr_t addr);
    line_t value;
    for (int i = 0; i < 8; i++) begin
      value[64*i +: 64] = mix64({15'(i), 3'b101, addr} + 64'h9E37_79B9_7F4A_7C15);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------- DRAM image
  class mdc_memory;
    line_t lines [line_addr_t];

    function line_t read(line_addr_t addr);
      if (lines.exists(addr)) begin
        return lines[addr];
      end
      return initial_line(addr);
    endfunction

    function void write(line_addr_t addr, line_t value);
      lines[addr] = value;
    endfunction
  endclass

  // ---------------------------------------------------------------- expected response
  typedef struct {
    logic [1:0]  opcode;
    logic [1:0]  meta_value;
    logic [1:0]  status;
    line_t       data;
    logic [63:0] register_mask;
    bit          config_read;
    logic [7:0]  register;
    bit          forwarded;
    bit          memory;
    line_addr_t  addr;
  } expected_t;

  // ---------------------------------------------------------------- block model
  // Every request is applied when the host puts it on west_req, which is the
  // order of acceptance. Metadata lines are keyed by their DRAM line address.
  class mdc_reference;
    mdc_memory   memory;

    bit          enable;
    bit          sensor_enable;
    line_addr_t  meta_base;
    int unsigned bad_responses;
    bit          flush_running;
    bit          flush_done;
    bit          quiet;

    line_t       meta [line_addr_t];
    bit          present [line_addr_t];
    line_t       flush_image [line_addr_t];
    line_t       data [line_addr_t];

    function new(mdc_memory memory);
      this.memory = memory;
      reset();
    endfunction

    // rst_n clears every cached line, so dirty updates that never reached
    // DRAM are lost. The model takes its lines back from the DRAM image.
    function void reset();
      enable        = 1'b0;
      sensor_enable = 1'b0;
      meta_base     = '0;
      bad_responses = 0;
      flush_running = 1'b0;
      flush_done    = 1'b0;
      quiet         = 1'b0;
      present.delete();
      flush_image.delete();
      foreach (meta[a]) begin
        meta[a] = memory.read(a);
      end
      foreach (data[a]) begin
        data[a] = memory.read(a);
      end
    endfunction

    // ---------------------------------------------------------------- address map
    function line_addr_t meta_line(line_addr_t addr);
      return meta_base + line_addr_t'(addr[43:8]);
    endfunction

    // The region is taken modulo 2**52 like the metadata lines in it, so a
    // region that passes 2**52 goes on from address 0.
    function bit in_region(line_addr_t addr);
      line_addr_t offset;
      offset = addr - meta_base;
      return {1'b0, offset} < REGION_LINES;
    endfunction

    function bit refused(line_addr_t addr);
      if (addr[45:44] != 2'b00) begin
        return 1'b1;
      end
      return in_region(addr);
    endfunction

    function line_t host_data(line_addr_t addr);
      if (data.exists(addr)) begin
        return data[addr];
      end
      return initial_line(addr);
    endfunction

    function logic [1:0] meta_field(line_addr_t addr);
      line_addr_t line;
      line = meta_line(addr);
      if (!meta.exists(line)) begin
        meta[line] = memory.read(line);
      end
      return meta[line][2*addr[7:0] +: 2];
    endfunction

    function void set_meta_field(line_addr_t addr, logic [1:0] value);
      line_addr_t line;
      line_t      content;
      line = meta_line(addr);
      if (!meta.exists(line)) begin
        meta[line] = memory.read(line);
      end
      content = meta[line];
      content[2*addr[7:0] +: 2] = value;
      meta[line] = content;
    endfunction

    // ---------------------------------------------------------------- request
    function expected_t accept(logic [95:0] header, line_t write_data);
      expected_t  result;
      logic [1:0] opcode;
      logic [1:0] field_select;
      logic [1:0] value;
      line_addr_t addr;

      opcode       = header[1:0];
      field_select = header[3:2];
      value        = header[5:4];
      addr         = header[67:22];

      result.opcode        = RSP_CMP;
      result.meta_value    = 2'd0;
      result.status        = 2'd0;
      result.data          = '0;
      result.register_mask = '1;
      result.config_read   = 1'b0;
      result.register      = header[29:22];
      result.forwarded     = 1'b0;
      result.memory        = (opcode == OP_MEM_RD) || (opcode == OP_MEM_WR);
      result.addr          = addr;

      case (opcode)
        OP_MEM_RD: begin
          result.opcode = RSP_DATA;
          if (refused(addr)) begin
            result.status = 2'd1;
          end else begin
            result.forwarded = 1'b1;
            result.data      = host_data(addr);
            if (enable) begin
              result.meta_value = meta_field(addr);
              if (field_select == 2'd0) begin
                set_meta_field(addr, value);
              end
              present[meta_line(addr)] = 1'b1;
            end
          end
        end
        OP_MEM_WR: begin
          if (refused(addr)) begin
            result.status = 2'd1;
          end else begin
            result.forwarded = 1'b1;
            data[addr]       = write_data;
            if (enable && field_select == 2'd0) begin
              set_meta_field(addr, value);
              present[meta_line(addr)] = 1'b1;
            end
          end
        end
        OP_CFG_RD: begin
          result.opcode      = RSP_DATA;
          result.config_read = 1'b1;
          config_read(header[29:22], result);
        end
        default: begin
          config_write(header[29:22], header[95:32], result);
        end
      endcase
      return result;
    endfunction

    // ---------------------------------------------------------------- configuration
    function void config_read(logic [7:0] register, inout expected_t result);
      logic [63:0] value;
      logic [63:0] mask;
      value = '0;
      mask  = '1;
      case (register)
        REG_ID:        value = ID_VALUE;
        REG_CTRL:      value = {62'd0, sensor_enable, enable};
        REG_META_BASE: value = {12'd0, meta_base, 6'd0};
        REG_FLUSH:     value = '0;
        REG_STATUS: begin
          value[31:16] = (bad_responses > 65535) ? 16'hFFFF : 16'(bad_responses);
          value[1]     = flush_done;
          value[2]     = (present.num() == 0);
          if (flush_running) begin
            mask[1:0] = 2'b00;
          end
          if (flush_running || !quiet) begin
            mask[2] = 1'b0;
          end
        end
        REG_SENSOR: begin
          mask = 64'hFFFF_FFFF_0000_FC00;
        end
        default: begin
          result.status = 2'd1;
        end
      endcase
      result.data[63:0]    = value;
      result.register_mask = mask;
    endfunction

    function void config_write(logic [7:0] register, logic [63:0] value, inout expected_t result);
      case (register)
        REG_CTRL: begin
          enable        = value[0];
          sensor_enable = value[1];
        end
        REG_META_BASE: begin
          if (enable || present.num() != 0) begin
            result.status = 2'd1;
          end else begin
            meta_base = value[51:6];
          end
        end
        REG_FLUSH: begin
          if (value[0]) begin
            if (flush_running) begin
              result.status = 2'd1;
            end else begin
              flush_running = 1'b1;
              flush_done    = 1'b0;
              foreach (present[line]) begin
                flush_image[line] = meta[line];
              end
              present.delete();
            end
          end
        end
        default: begin
          // ID, STATUS, SENSOR and unknown registers: nothing changes.
          result.status = 2'd1;
        end
      endcase
    endfunction

    function void flush_finished();
      flush_running = 1'b0;
      flush_done    = 1'b1;
    endfunction

    function void bad_response();
      bad_responses++;
    endfunction
  endclass

endpackage
