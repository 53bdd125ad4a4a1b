// ============================================================================
// mdc_sensor_if.sv : sensor conversion control and clock crossing
// ============================================================================

module mdc_sensor_if (
  // main clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sensor_enable,
  output logic [9:0]  sensor_code,
  output logic [15:0] sensor_count,

  // sensor clock side
  input  logic        sensor_clk,
  input  logic        sensor_rst_n,
  output logic        start,
  input  logic [9:0]  code,
  input  logic        valid
);

  // Conversions are held off this long after a sensor reset, so that a
  // conversion started before the reset ends unseen. The sensor has no reset.
  localparam int HOLDOFF_CYCLES = 20;

  typedef enum logic [1:0] {
    HOLDOFF,
    IDLE,
    CONVERT
  } state_t;

  // ---------------------------------------------------------------- handshake
  logic        request;
  logic        acknowledge;

  // ---------------------------------------------------------------- sensor side
  state_t      state;
  logic [4:0]  holdoff;
  logic        enable_sync;
  logic        acknowledge_sync;
  logic        handshake_idle;
  logic [9:0]  held_code;
  logic [15:0] held_count;

  mdc_sync u_enable_sync (
    .clk   (sensor_clk),
    .rst_n (sensor_rst_n),
    .d     (sensor_enable),
    .q     (enable_sync)
  );

  // Left out of the sensor reset so that it keeps tracking the main side,
  // which a sensor reset does not touch.
  mdc_sync u_acknowledge_sync (
    .clk   (sensor_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign handshake_idle = request == acknowledge_sync;

  always_ff @(posedge sensor_clk) begin
    if (!sensor_rst_n) begin
      state      <= HOLDOFF;
      holdoff    <= '0;
      start      <= 1'b0;
      request    <= 1'b0;
      held_code  <= '0;
      held_count <= '0;
    end else begin
      start <= 1'b0;
      case (state)
        HOLDOFF: begin
          holdoff <= holdoff + 5'd1;
          if (holdoff == 5'(HOLDOFF_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (enable_sync && handshake_idle) begin
            start <= 1'b1;
            state <= CONVERT;
          end
        end
        default: begin
          // A reading that ends while the main side still owes an
          // acknowledge is dropped, since the held values must not move.
          if (valid) begin
            state <= IDLE;
            if (handshake_idle) begin
              held_code  <= code;
              held_count <= (held_count == 16'hffff) ? 16'd1 : held_count + 16'd1;
              request    <= !request;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- main clock side
  // The sensor reset is seen here within three cycles of clk, a full
  // sensor_clk period before it clears the held values, so a capture never
  // samples them while they change. The register then reads as no reading.
  logic request_sync;
  logic sensor_running;

  mdc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  mdc_sync u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sensor_rst_n),
    .q     (sensor_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      sensor_code  <= '0;
      sensor_count <= '0;
    end else if (!sensor_running) begin
      sensor_code  <= '0;
      sensor_count <= '0;
    end else if (request_sync != acknowledge) begin
      acknowledge  <= request_sync;
      sensor_code  <= held_code;
      sensor_count <= held_count;
    end
  end

endmodule
