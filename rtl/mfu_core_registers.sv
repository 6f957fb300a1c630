module mfu_core_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        accept,
  output logic        debug_valid,
  input  logic        debug_ready,
  output logic [2:0]  debug_macro,
  output logic [7:0]  debug_address,
  input  logic        debug_done,
  input  logic [31:0] debug_data,
  input  logic [3:0]  debug_cycles,
  input  logic        result_valid,
  input  logic        result_ready,
  input  logic        result_last,
  input  logic        result_error,
  input  logic [3:0]  status_in,
  output logic [3:0]  status_levels
);

  // word addresses
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_MODEL_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_ERROR_COUNT = 6'h05;
  localparam logic [5:0] ADDRESS_MODEL_INTERVAL = 6'h06;
  localparam logic [5:0] ADDRESS_STALL_COUNT = 6'h07;
  localparam logic [5:0] ADDRESS_DEBUG_ADDRESS = 6'h08;
  localparam logic [5:0] ADDRESS_DEBUG_DATA = 6'h09;
  localparam logic [5:0] ADDRESS_FETCH_CYCLES = 6'h0A;

  logic        request_seen;
  logic        debug_waiting;
  logic        request_withdrawn;
  logic        access_start;
  logic        debug_start;
  logic [31:0] read_value;

  logic [31:0] model_count;
  logic [31:0] error_count;
  logic [31:0] model_interval;
  logic [31:0] interval_timer;
  logic        interval_running;
  logic [31:0] stall_count;
  logic        status_beat;
  logic [31:0] debug_result;
  logic [3:0]  fetch_cycles;
  logic        result_moved;
  logic        result_stalled;
  logic        moved_last;
  logic        moved_error;
  logic        frame_moved;

  mfu_synchronizer #(
    .WIDTH(1)
  ) u_request_synchronizer (
    .clk(clk),
    .reset_n(reset_n),
    .d(request),
    .q(request_seen)
  );

  // a new request is taken only from idle
  assign access_start = request_seen && !acknowledge && !debug_valid && !debug_waiting;
  assign debug_start = access_start && request_write && request_address == ADDRESS_DEBUG_ADDRESS;

  always_comb begin
    case (request_address)
      ADDRESS_MODEL_COUNT: read_value = model_count;
      ADDRESS_ERROR_COUNT: read_value = error_count;
      ADDRESS_MODEL_INTERVAL: read_value = model_interval;
      ADDRESS_STALL_COUNT: read_value = stall_count;
      ADDRESS_DEBUG_DATA: read_value = debug_result;
      ADDRESS_FETCH_CYCLES: read_value = {28'd0, fetch_cycles};
      default: read_value = 32'd0;
    endcase
  end

  // handshake and debug read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      debug_valid <= 1'b0;
      debug_waiting <= 1'b0;
      request_withdrawn <= 1'b0;
      debug_macro <= 3'd0;
      debug_address <= 8'd0;
      debug_result <= 32'd0;
      fetch_cycles <= 4'd0;
      accept <= 1'b1;
    end else begin
      if (access_start && !debug_start) begin
        acknowledge <= 1'b1;
      end

      if (access_start && request_write && request_address == ADDRESS_CONTROL) begin
        accept <= request_data[0];
      end

      if (debug_start) begin
        debug_valid <= 1'b1;
        debug_macro <= request_data[10:8];
        debug_address <= request_data[7:0];
        request_withdrawn <= 1'b0;
      end

      if (debug_valid && debug_ready) begin
        debug_valid <= 1'b0;
        debug_waiting <= 1'b1;
      end

      // an APB reset can drop the request while the read is in flight; the
      // acknowledge is then withheld, so that it cannot answer the next request
      if ((debug_valid || debug_waiting) && !request_seen) begin
        request_withdrawn <= 1'b1;
      end

      if (debug_waiting && debug_done) begin
        debug_waiting <= 1'b0;
        debug_result <= debug_data;
        fetch_cycles <= debug_cycles;
        acknowledge <= request_seen && !request_withdrawn;
      end

      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      response_data <= read_value;
    end
  end

  // events are registered before they are counted, because result_ready comes
  // straight from its pin and leaves no time for a 32-bit increment
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_moved <= 1'b0;
      result_stalled <= 1'b0;
      moved_last <= 1'b0;
      moved_error <= 1'b0;
    end else begin
      result_moved <= result_valid && result_ready;
      result_stalled <= result_valid && !result_ready;
      moved_last <= result_last;
      moved_error <= result_error;
    end
  end

  assign frame_moved = result_moved && moved_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      model_count <= 32'd0;
      error_count <= 32'd0;
      model_interval <= 32'd0;
      interval_timer <= 32'd0;
      interval_running <= 1'b0;
      stall_count <= 32'd0;
      status_beat <= 1'b1;
    end else begin
      if (result_moved) begin
        status_beat <= moved_last;
      end

      if (frame_moved) begin
        model_count <= model_count + 32'd1;
      end

      if (result_moved && status_beat && moved_error) begin
        error_count <= error_count + 32'd1;
      end

      if (result_stalled) begin
        stall_count <= stall_count + 32'd1;
      end

      // the timer starts at one so that it equals the interval at the next last beat
      if (frame_moved) begin
        interval_timer <= 32'd1;
        interval_running <= 1'b1;
      end else if (interval_running) begin
        interval_timer <= interval_timer + 32'd1;
      end

      if (frame_moved && interval_running) begin
        model_interval <= interval_timer;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_levels <= 4'd0;
    end else begin
      status_levels <= status_in;
    end
  end

endmodule
