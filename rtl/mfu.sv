module mfu
  import mfu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         model_valid,
  output logic         model_ready,
  input  logic         model_last,
  input  logic [63:0]  model_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [31:0]  result_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tlm_clk,
  input  logic         tlm_rst_n,
  input  logic         tlm_in_valid,
  input  logic [127:0] tlm_in_data,
  output logic         tlm_out_valid,
  output logic [127:0] tlm_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic tlm_reset_n;

  // core and APB crossing
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic [3:0]  status_levels;
  logic [3:0]  status_in;
  logic        accept;

  // debug read
  logic        debug_valid;
  logic        debug_ready;
  logic [2:0]  debug_macro;
  logic [7:0]  debug_address;
  logic        debug_done;
  logic [31:0] debug_data;
  logic [3:0]  debug_cycles;
  logic        debug_select_valid;
  logic [MACROS-1:0] debug_select;
  logic [31:0] debug_word;

  // loader
  logic                  load_valid;
  logic                  load_ready;
  logic                  load_bank;
  logic                  load_buffer;
  logic [7:0]            load_address;
  logic [31:0]           load_data;
  logic [1:0]            input_full;
  logic [1:0]            input_release;
  logic [1:0][4:0]       input_joints;
  logic [1:0][15:0][3:0] input_parents;
  logic [1:0][2:0]       input_errors;
  logic [1:0][15:0]      input_tags;
  logic                  loader_busy;

  // column buffers
  logic                  stage_a_buffer;
  logic [1:0]            column_full;
  logic [1:0][4:0]       column_joints;
  logic [1:0][15:0][3:0] column_parents;
  logic [1:0][2:0]       column_errors;
  logic [1:0][15:0]      column_tags;
  logic [1:0]            column_saturation;
  logic [1:0]            column_pivot;
  logic [1:0]            column_release;
  logic                  stage_a_saturation;
  logic                  stage_b_saturation;
  logic                  pivot_error;

  // stage A
  logic                  column_start;
  logic                  column_done;
  logic [4:0]            joints;
  logic [15:0][3:0]      parents;
  logic [16:1]           has_child;
  logic [4:0]            progress;
  logic                  accumulator_busy;
  logic                  column_busy;

  // stage B
  logic                  stage_b_buffer;
  logic                  solve_start;
  logic                  solve_done;
  logic                  reciprocal_start;
  logic [23:0]           reciprocal_pivot;
  logic                  reciprocal_done;
  logic [31:0]           reciprocal_word;
  logic                  reciprocal_not_positive;
  logic                  factorizer_valid;
  logic                  factorizer_ready;
  lane_command_t         factorizer_command;
  logic                  solver_valid;
  logic                  solver_ready;
  lane_command_t         solver_command;
  logic                  factorizer_busy;
  logic                  solver_busy;
  logic                  result_error;

  // lane streams
  logic [STREAMS-1:0]             command_valid;
  lane_command_t [STREAMS-1:0]    command;
  logic [STREAMS-1:0]             command_ready;
  logic [STREAMS-1:0]             command_accept;
  logic [STREAMS-1:0]             lanes_ready;
  logic [STREAMS-1:0]             read_valid;
  logic [STREAMS-1:0]             stream_idle;
  logic [STREAMS-1:0]             stream_word_idle;
  logic [LANES-1:0]               lanes_free;
  logic [STREAMS-1:0]             column_buffer;

  // fetch, crossbar and lanes
  logic [STREAMS-1:0]             select_valid;
  logic [STREAMS-1:0][MACROS-1:0] a_select;
  logic [STREAMS-1:0][23:0]       a_immediate;
  logic [STREAMS-1:0]             a_word;
  logic [STREAMS-1:0][MACROS-1:0] b_select;
  logic [STREAMS-1:0][23:0]       b_value;
  logic [STREAMS-1:0]             b_word;
  logic [STREAMS-1:0][31:0]       a_out;
  logic [STREAMS-1:0][23:0]       b_out;
  logic [STREAMS-1:0][23:0]       a_lane;
  logic [STREAMS-1:0]             step_next_valid;
  lane_step_t [STREAMS-1:0]       step_next;
  lane_step_t [STREAMS-1:0]       step;
  logic [LANES-1:0]               write_request;
  logic [LANES-1:0][1:0]          write_stream;
  logic [LANES-1:0][8:0]          write_address;
  logic [LANES-1:0][23:0]         write_value;
  logic [LANES-1:0]               write_grant;
  logic [LANES-1:0]               retire;
  logic [LANES-1:0][1:0]          retire_stream;
  logic [LANES-1:0]               retire_word;
  logic [LANES-1:0]               retire_early;
  logic [LANES-1:0]               retire_file;
  logic [LANES-1:0][2:0]          retire_slot;
  logic [LANES-1:0]               retire_saturated;

  // macros
  logic [MACROS-1:0]              macro_select;
  logic [MACROS-1:0]              macro_write;
  logic [MACROS-1:0][7:0]         macro_address;
  logic [MACROS-1:0][31:0]        macro_data;
  logic [MACROS-1:0][31:0]        read_data;

  assign scan_out = '0;

  // reset synchronizers
  mfu_reset_synchronizer u_core_reset (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  mfu_reset_synchronizer u_apb_reset (
    .clk(apb_pclk),
    .reset_n_in(apb_presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n)
  );

  mfu_reset_synchronizer u_tlm_reset (
    .clk(tlm_clk),
    .reset_n_in(tlm_rst_n),
    .test_mode(test_mode),
    .reset_n_out(tlm_reset_n)
  );

  // telemetry pass-through
  mfu_telemetry_pipe u_telemetry (
    .clk(tlm_clk),
    .reset_n(tlm_reset_n),
    .in_valid(tlm_in_valid),
    .in_data(tlm_in_data),
    .out_valid(tlm_out_valid),
    .out_data(tlm_out_data)
  );

  // registers
  mfu_apb_registers u_apb_registers (
    .clk(apb_pclk),
    .reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .core_reset_n(core_reset_n),
    .status_levels(status_levels)
  );

  assign status_in[0] = loader_busy || accumulator_busy || column_busy || factorizer_busy
                        || solver_busy || input_full != 2'b00 || column_full != 2'b00;
  assign status_in[1] = column_saturation != 2'b00;
  assign status_in[2] = column_pivot != 2'b00;
  // a buffer's marks stand until stage A takes it again
  assign status_in[3] = column_errors[0] != 3'd0 || column_errors[1] != 3'd0;

  mfu_core_registers u_core_registers (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .accept(accept),
    .debug_valid(debug_valid),
    .debug_ready(debug_ready),
    .debug_macro(debug_macro),
    .debug_address(debug_address),
    .debug_done(debug_done),
    .debug_data(debug_data),
    .debug_cycles(debug_cycles),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_error(result_error),
    .status_in(status_in),
    .status_levels(status_levels)
  );

  // model-in
  mfu_model_loader u_loader (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .model_valid(model_valid),
    .model_ready(model_ready),
    .model_last(model_last),
    .model_data(model_data),
    .accept(accept),
    .write_valid(load_valid),
    .write_ready(load_ready),
    .write_bank(load_bank),
    .write_buffer(load_buffer),
    .write_address(load_address),
    .write_data(load_data),
    .input_full(input_full),
    .input_release(input_release),
    .input_joints(input_joints),
    .input_parents(input_parents),
    .input_errors(input_errors),
    .input_tags(input_tags),
    .busy(loader_busy)
  );

  // stage A
  mfu_inertia_accumulator u_accumulator (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .input_full(input_full),
    .input_release(input_release),
    .input_joints(input_joints),
    .input_parents(input_parents),
    .input_errors(input_errors),
    .input_tags(input_tags),
    .buffer(stage_a_buffer),
    .column_full(column_full),
    .column_joints(column_joints),
    .column_parents(column_parents),
    .column_errors(column_errors),
    .column_tags(column_tags),
    .column_saturation(column_saturation),
    .column_pivot(column_pivot),
    .column_release(column_release),
    .stage_b_buffer(stage_b_buffer),
    .stage_a_saturation(stage_a_saturation),
    .stage_b_saturation(stage_b_saturation),
    .pivot_error(pivot_error),
    .column_start(column_start),
    .joints(joints),
    .parents(parents),
    .has_child(has_child),
    .progress(progress),
    .column_done(column_done),
    .command_valid(command_valid[STREAM_COMPOSITE]),
    .command_ready(command_ready[STREAM_COMPOSITE]),
    .command(command[STREAM_COMPOSITE]),
    .read_valid(read_valid[STREAM_COMPOSITE]),
    .read_data(a_out[STREAM_COMPOSITE]),
    .stream_word_idle(stream_word_idle[STREAM_COMPOSITE]),
    .busy(accumulator_busy)
  );

  mfu_column_builder u_column_builder (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .start(column_start),
    .joints(joints),
    .parents(parents),
    .has_child(has_child),
    .progress(progress),
    .done(column_done),
    .command_valid(command_valid[STREAM_COLUMN]),
    .command_ready(command_ready[STREAM_COLUMN]),
    .command(command[STREAM_COLUMN]),
    .read_valid(read_valid[STREAM_COLUMN]),
    .read_data(a_out[STREAM_COLUMN]),
    .stream_idle(stream_idle[STREAM_COLUMN]),
    .busy(column_busy)
  );

  // stage B; the factorizer and the solver take turns on one stream
  mfu_sparse_factorizer u_factorizer (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .column_full(column_full),
    .column_joints(column_joints),
    .column_parents(column_parents),
    .column_errors(column_errors),
    .buffer(stage_b_buffer),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .pivot_error(pivot_error),
    .reciprocal_start(reciprocal_start),
    .reciprocal_pivot(reciprocal_pivot),
    .reciprocal_done(reciprocal_done),
    .reciprocal_word(reciprocal_word),
    .reciprocal_not_positive(reciprocal_not_positive),
    .command_valid(factorizer_valid),
    .command_ready(factorizer_ready),
    .command(factorizer_command),
    .read_valid(read_valid[STREAM_B]),
    .read_data(a_out[STREAM_B]),
    .stream_idle(stream_idle[STREAM_B]),
    .lanes_free(lanes_free),
    .busy(factorizer_busy)
  );

  mfu_pivot_reciprocal u_reciprocal (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .start(reciprocal_start),
    .pivot(reciprocal_pivot),
    .done(reciprocal_done),
    .word(reciprocal_word),
    .not_positive(reciprocal_not_positive)
  );

  mfu_solver u_solver (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .buffer(stage_b_buffer),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .column_joints(column_joints),
    .column_parents(column_parents),
    .column_errors(column_errors),
    .column_tags(column_tags),
    .column_saturation(column_saturation),
    .column_pivot(column_pivot),
    .column_release(column_release),
    .command_valid(solver_valid),
    .command_ready(solver_ready),
    .command(solver_command),
    .read_valid(read_valid[STREAM_B]),
    .read_data(a_out[STREAM_B]),
    .stream_idle(stream_idle[STREAM_B]),
    .lanes_free(lanes_free),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_data(result_data),
    .result_error(result_error),
    .busy(solver_busy)
  );

  assign command_valid[STREAM_B] = factorizer_valid || solver_valid;
  assign command[STREAM_B] = factorizer_valid ? factorizer_command : solver_command;
  assign factorizer_ready = command_ready[STREAM_B];
  assign solver_ready = command_ready[STREAM_B] && !factorizer_valid;

  // lane array
  assign column_buffer[STREAM_COMPOSITE] = stage_a_buffer;
  assign column_buffer[STREAM_COLUMN] = stage_a_buffer;
  assign column_buffer[STREAM_B] = stage_b_buffer;

  mfu_lane_arbiter u_arbiter (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .command_valid(command_valid),
    .command(command),
    .command_accept(command_accept),
    .lanes_ready(lanes_ready),
    .retire(retire),
    .retire_stream(retire_stream),
    .retire_word(retire_word),
    .retire_early(retire_early),
    .retire_file(retire_file),
    .retire_slot(retire_slot),
    .lanes_free(lanes_free),
    .stream_idle(stream_idle),
    .stream_word_idle(stream_word_idle)
  );

  mfu_operand_fetch u_fetch (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .input_buffer(stage_a_buffer),
    .column_buffer(column_buffer),
    .command_valid(command_valid),
    .command(command),
    .lanes_ready(lanes_ready),
    .command_ready(command_ready),
    .command_accept(command_accept),
    .select_valid(select_valid),
    .a_select(a_select),
    .a_immediate(a_immediate),
    .a_word(a_word),
    .b_select(b_select),
    .b_value(b_value),
    .b_word(b_word),
    .step_next_valid(step_next_valid),
    .step_next(step_next),
    .step(step),
    .read_valid(read_valid),
    .write_request(write_request),
    .write_stream(write_stream),
    .write_address(write_address),
    .write_value(write_value),
    .write_grant(write_grant),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_bank(load_bank),
    .load_buffer(load_buffer),
    .load_address(load_address),
    .load_data(load_data),
    .debug_valid(debug_valid),
    .debug_ready(debug_ready),
    .debug_macro(debug_macro),
    .debug_address(debug_address),
    .debug_select_valid(debug_select_valid),
    .debug_select(debug_select),
    .debug_word(debug_word),
    .debug_done(debug_done),
    .debug_data(debug_data),
    .debug_cycles(debug_cycles),
    .macro_select(macro_select),
    .macro_write(macro_write),
    .macro_address(macro_address),
    .macro_data(macro_data)
  );

  mfu_operand_crossbar u_crossbar (
    .clk(core_clk),
    .test_enable(scan_en),
    .read_data(read_data),
    .valid(select_valid),
    .a_select(a_select),
    .a_immediate(a_immediate),
    .a_word(a_word),
    .b_select(b_select),
    .b_value(b_value),
    .b_word(b_word),
    .debug_valid(debug_select_valid),
    .debug_select(debug_select),
    .a_out(a_out),
    .b_out(b_out),
    .debug_out(debug_word)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    assign a_lane[s] = a_out[s][23:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mfu_mac_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .step_next_valid(step_next_valid),
      .step_next(step_next),
      .step(step),
      .a_word(a_lane),
      .b_word(b_out),
      .write_request(write_request[lane]),
      .write_stream(write_stream[lane]),
      .write_address(write_address[lane]),
      .write_value(write_value[lane]),
      .write_grant(write_grant[lane]),
      .retire(retire[lane]),
      .retire_stream(retire_stream[lane]),
      .retire_word(retire_word[lane]),
      .retire_early(retire_early[lane]),
      .retire_file(retire_file[lane]),
      .retire_slot(retire_slot[lane]),
      .retire_saturated(retire_saturated[lane])
    );
  end

  // saturated write-backs, by the stage that owns them
  always_comb begin
    stage_a_saturation = 1'b0;
    stage_b_saturation = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (retire[lane] && retire_saturated[lane]) begin
        if (retire_stream[lane] == 2'(STREAM_B)) begin
          stage_b_saturation = 1'b1;
        end else begin
          stage_a_saturation = 1'b1;
        end
      end
    end
  end

  // macros: T0, T1, I0, I1, E0, E1, O0, O1
  for (genvar m = 0; m < MACROS; m++) begin : g_bank
    mfu_sram_bank u_bank (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .select(macro_select[m]),
      .write(macro_write[m]),
      .address(macro_address[m]),
      .write_data(macro_data[m]),
      .read_data(read_data[m])
    );
  end

endmodule
