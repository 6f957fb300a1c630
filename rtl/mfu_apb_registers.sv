module mfu_apb_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_reset_n,
  input  logic [3:0]  status_levels
);

  import mfu_pkg::LANES;

  // word addresses
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_STICKY = 6'h03;
  localparam logic [5:0] ADDRESS_MODEL_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_DEBUG_ADDRESS = 6'h08;
  localparam logic [5:0] ADDRESS_FETCH_CYCLES = 6'h0A;

  localparam logic [31:0] ID_VALUE = {16'h4D46, 8'(LANES), 8'h01};

  logic        acknowledge_seen;
  logic        core_in_reset;
  logic [3:0]  status_seen;

  logic [5:0]  word;
  logic        mapped;
  logic        core_read;
  logic        core_write;
  logic        core_bound;
  logic        transfer_start;
  logic        handshake_idle;
  logic        launch_configuration;
  logic        launch_access;
  logic        handshake_done;

  logic        access_pending;
  logic        configuration_pending;
  logic        request_configuration;
  logic        control_copy;
  logic [10:0] debug_copy;
  logic [2:0]  sticky;
  logic [2:0]  sticky_clear;
  logic [31:0] status_value;
  logic [31:0] local_value;

  // crossings from the core
  mfu_synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_synchronizer (
    .clk(clk),
    .reset_n(reset_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // the inverted level clears to "core running", so that an access in the first
  // cycles after an APB reset waits behind the configuration transfer instead of
  // failing; a core that is in fact in reset is seen two cycles later
  mfu_synchronizer #(
    .WIDTH(1)
  ) u_core_reset_synchronizer (
    .clk(clk),
    .reset_n(reset_n),
    .d(~core_reset_n),
    .q(core_in_reset)
  );

  mfu_synchronizer #(
    .WIDTH(4)
  ) u_status_synchronizer (
    .clk(clk),
    .reset_n(reset_n),
    .d(status_levels),
    .q(status_seen)
  );

  // address decode
  assign word = apb_paddr[7:2];
  assign mapped = apb_paddr[11:8] == 4'd0 && word <= ADDRESS_FETCH_CYCLES;
  assign core_write = word == ADDRESS_CONTROL || word == ADDRESS_DEBUG_ADDRESS;
  assign core_read = word >= ADDRESS_MODEL_COUNT && word != ADDRESS_DEBUG_ADDRESS;
  assign core_bound = mapped && (apb_pwrite ? core_write : core_read);

  // a transfer is taken in its setup phase, or in its access phase with one wait
  // state when its setup phase fell into the last cycles of an APB reset
  assign transfer_start = apb_psel && !apb_pready && !access_pending;

  assign status_value = {26'd0, configuration_pending, status_seen, core_in_reset};

  always_comb begin
    case (word)
      ADDRESS_ID: local_value = ID_VALUE;
      ADDRESS_CONTROL: local_value = {31'd0, control_copy};
      ADDRESS_STATUS: local_value = status_value;
      ADDRESS_STICKY: local_value = {29'd0, sticky};
      ADDRESS_DEBUG_ADDRESS: local_value = {21'd0, debug_copy};
      default: local_value = 32'd0;
    endcase
  end

  // handshake to the core
  assign handshake_idle = !request && !acknowledge_seen && !core_in_reset;
  assign launch_configuration = handshake_idle && configuration_pending;
  assign launch_access = handshake_idle && !configuration_pending && access_pending;
  assign handshake_done = request && acknowledge_seen && !core_in_reset;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      request_configuration <= 1'b0;
      configuration_pending <= 1'b1;
    end else begin
      if (launch_configuration || launch_access) begin
        request <= 1'b1;
        request_configuration <= launch_configuration;
      end

      if (handshake_done) begin
        request <= 1'b0;
      end

      if (handshake_done && request_configuration) begin
        configuration_pending <= 1'b0;
      end

      // a core reset returns the core to the default, so the APB copy is sent again
      if (core_in_reset) begin
        request <= 1'b0;
        configuration_pending <= 1'b1;
      end
    end
  end

  // loaded only while the APB side is out of reset and the handshake is idle, and held
  // while the request is high; an APB reset drops the request at once, and the core can
  // still start an access on it up to three core_clk edges later, so the reset holds the
  // data too
  always_ff @(posedge clk) begin
    if (reset_n && launch_configuration) begin
      request_write <= 1'b1;
      request_address <= ADDRESS_CONTROL;
      request_data <= {31'd0, control_copy};
    end else if (reset_n && launch_access) begin
      request_write <= apb_pwrite;
      request_address <= word;
      request_data <= apb_pwdata;
    end
  end

  // APB response
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      access_pending <= 1'b0;
      control_copy <= 1'b1;
      debug_copy <= 11'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (transfer_start && !core_bound) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !mapped;
        apb_prdata <= local_value;
      end

      if (transfer_start && core_bound && core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end

      if (transfer_start && core_bound && !core_in_reset) begin
        access_pending <= 1'b1;
      end

      if (access_pending && core_in_reset) begin
        access_pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end

      if (handshake_done && !request_configuration) begin
        access_pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= response_data;
      end

      if (handshake_done && !request_configuration && request_write && request_address == ADDRESS_CONTROL) begin
        control_copy <= request_data[0];
      end

      if (handshake_done && !request_configuration && request_write && request_address == ADDRESS_DEBUG_ADDRESS) begin
        debug_copy <= request_data[10:0];
      end
    end
  end

  // sticky flags, write one to clear
  assign sticky_clear = (transfer_start && apb_pwrite && mapped && word == ADDRESS_STICKY) ? apb_pwdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sticky <= 3'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | status_seen[3:1];
    end
  end

endmodule
