module mfu_operand_fetch
  import mfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           input_buffer,
  input  logic [STREAMS-1:0]             column_buffer,
  // lane operation streams
  input  logic [STREAMS-1:0]             command_valid,
  input  lane_command_t [STREAMS-1:0]    command,
  input  logic [STREAMS-1:0]             lanes_ready,
  output logic [STREAMS-1:0]             command_ready,
  output logic [STREAMS-1:0]             command_accept,
  // crossbar selects at edge 2
  output logic [STREAMS-1:0]             select_valid,
  output logic [STREAMS-1:0][MACROS-1:0] a_select,
  output logic [STREAMS-1:0][23:0]       a_immediate,
  output logic [STREAMS-1:0]             a_word,
  output logic [STREAMS-1:0][MACROS-1:0] b_select,
  output logic [STREAMS-1:0][23:0]       b_value,
  output logic [STREAMS-1:0]             b_word,
  // lane steps at edge 3, with the crossbar words
  output logic [STREAMS-1:0]             step_next_valid,
  output lane_step_t [STREAMS-1:0]       step_next,
  output lane_step_t [STREAMS-1:0]       step,
  output logic [STREAMS-1:0]             read_valid,
  // write-backs
  input  logic [LANES-1:0]               write_request,
  input  logic [LANES-1:0][1:0]          write_stream,
  input  logic [LANES-1:0][8:0]          write_address,
  input  logic [LANES-1:0][23:0]         write_value,
  output logic [LANES-1:0]               write_grant,
  // model loader
  input  logic                           load_valid,
  output logic                           load_ready,
  input  logic                           load_bank,
  input  logic                           load_buffer,
  input  logic [7:0]                     load_address,
  input  logic [31:0]                    load_data,
  // debug read
  input  logic                           debug_valid,
  output logic                           debug_ready,
  input  logic [2:0]                     debug_macro,
  input  logic [7:0]                     debug_address,
  output logic                           debug_select_valid,
  output logic [MACROS-1:0]              debug_select,
  input  logic [31:0]                    debug_word,
  output logic                           debug_done,
  output logic [31:0]                    debug_data,
  output logic [3:0]                     debug_cycles,
  // macro inputs (the address registers)
  output logic [MACROS-1:0]              macro_select,
  output logic [MACROS-1:0]              macro_write,
  output logic [MACROS-1:0][7:0]         macro_address,
  output logic [MACROS-1:0][31:0]        macro_data
);

  typedef struct packed {
    logic        valid;
    logic        read;
    lane_step_t  step;
    logic        a_word;
    logic [2:0]  a_macro;
    logic [23:0] a_immediate;
    logic        b_word;
    logic [2:0]  b_macro;
    logic [23:0] b_value;
  } fetch_stage_t;

  function automatic logic [2:0] macro_of(input source_t source, input logic [8:0] address,
                                          input logic transform_buffer, input logic buffer);
    logic [2:0] macro;
    case (source)
      SOURCE_TRANSFORM: macro = {2'b00, transform_buffer};
      SOURCE_INERTIA: macro = {2'b01, transform_buffer};
      default: macro = {1'b1, buffer, address[8]};
    endcase
    return macro;
  endfunction

  function automatic logic is_word(input source_t source);
    return source == SOURCE_TRANSFORM || source == SOURCE_INERTIA || source == SOURCE_COLUMN;
  endfunction

  logic [STREAMS-1:0][MACROS-1:0] need;
  logic [STREAMS-1:0][2:0]        a_macro;
  logic [STREAMS-1:0][2:0]        b_macro;
  logic [STREAMS-1:0]             a_uses;
  logic [STREAMS-1:0]             b_uses;
  logic [STREAMS-1:0][2:0]        write_macro;
  logic [STREAMS-1:0][23:0]       b_constant;
  fetch_stage_t [STREAMS-1:0]     entry;
  fetch_stage_t [STREAMS-1:0]     stage1;
  fetch_stage_t [STREAMS-1:0]     stage2;
  fetch_stage_t [STREAMS-1:0]     stage3;

  logic [LANES-1:0][2:0]          lane_macro;
  logic [MACROS-1:0]              debug_take;
  logic [MACROS-1:0]              write_take;
  logic [MACROS-1:0][LANES-1:0]   write_candidates;
  logic [MACROS-1:0]              stream_take;
  logic [MACROS-1:0]              blocked;
  logic [MACROS-1:0]              composite_take;
  logic [2:0]                     load_macro;

  logic                           debug_accept;
  logic [2:0]                     debug_stage;
  logic [MACROS-1:0]              debug_one_hot;
  logic [3:0]                     debug_count;
  logic                           checking;

  // ports that each stream's command needs
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      a_macro[s] = macro_of(command[s].a_source, command[s].a_address, input_buffer, column_buffer[s]);
      b_macro[s] = macro_of(command[s].b_source, command[s].b_address, input_buffer, column_buffer[s]);
      write_macro[s] = macro_of(SOURCE_COLUMN, command[s].write_address, input_buffer, column_buffer[s]);
      a_uses[s] = (command[s].kind == COMMAND_TERM || command[s].kind == COMMAND_READ)
                  && is_word(command[s].a_source);
      b_uses[s] = command[s].kind == COMMAND_TERM && is_word(command[s].b_source);
      need[s] = '0;
      if (a_uses[s]) begin
        need[s][a_macro[s]] = 1'b1;
      end
      if (b_uses[s]) begin
        need[s][b_macro[s]] = 1'b1;
      end
      if (command[s].kind == COMMAND_WRITE) begin
        need[s][write_macro[s]] = 1'b1;
      end
      case (command[s].b_source)
        SOURCE_ONE14: b_constant[s] = ONE14;
        SOURCE_ONE18: b_constant[s] = ONE18;
        SOURCE_ONE22: b_constant[s] = ONE22;
        default: b_constant[s] = command[s].immediate[23:0];
      endcase
    end
  end

  // port arbitration: debug read, then write-backs from the lowest lane, then the streams and
  // the loader
  assign debug_ready = debug_stage == 3'd0 && !debug_done;
  assign debug_accept = debug_valid && debug_ready;

  always_comb begin
    debug_take = '0;
    if (debug_accept) begin
      debug_take[debug_macro] = 1'b1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_macro[lane] = macro_of(SOURCE_COLUMN, write_address[lane], input_buffer,
                                  column_buffer[write_stream[lane]]);
    end
    write_candidates = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_candidates[m][lane] = write_request[lane] && lane_macro[lane] == 3'(m);
      end
    end
    write_grant = '0;
    write_take = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (!debug_take[m]) begin
        write_grant = write_grant | (write_candidates[m] & (~write_candidates[m] + LANES'(1)));
        write_take[m] = write_candidates[m] != '0;
      end
    end
  end

  // stage A and stage B always work in different column buffers and the loader in the idle
  // transform and inertia buffer, so only the two stage A streams can meet on a port; the
  // composite stream goes first
  always_comb begin
    blocked = debug_take | write_take;
    for (int s = 0; s < STREAMS; s++) begin
      command_ready[s] = lanes_ready[s] && (need[s] & blocked) == '0;
    end
    composite_take = command_valid[STREAM_COMPOSITE] && command_ready[STREAM_COMPOSITE]
                     ? need[STREAM_COMPOSITE] : '0;
    if ((need[STREAM_COLUMN] & composite_take) != '0) begin
      command_ready[STREAM_COLUMN] = 1'b0;
    end
    stream_take = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (command_valid[s] && command_ready[s]) begin
        stream_take = stream_take | need[s];
      end
    end
  end

  assign command_accept = command_valid & command_ready;
  assign load_macro = {1'b0, load_bank, load_buffer};
  assign load_ready = !debug_take[load_macro];

  // the loader's macro is never one that a stream reads, so its write cannot be lost
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && load_valid && load_ready) begin
      assert (!stream_take[load_macro] && !write_take[load_macro]);
    end
  end

  // address registers of the macros
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      macro_select <= '0;
      macro_write <= '0;
      macro_address <= '0;
      macro_data <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        macro_select[m] <= 1'b0;
        macro_write[m] <= 1'b0;
        if (debug_take[m]) begin
          macro_select[m] <= 1'b1;
          macro_address[m] <= debug_address;
        end else if (write_take[m]) begin
          macro_select[m] <= 1'b1;
          macro_write[m] <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (write_grant[lane] && write_candidates[m][lane]) begin
              macro_address[m] <= write_address[lane][7:0];
              macro_data[m] <= {{8{write_value[lane][23]}}, write_value[lane]};
            end
          end
        end else if (stream_take[m]) begin
          macro_select[m] <= 1'b1;
          for (int s = 0; s < STREAMS; s++) begin
            if (command_accept[s] && need[s][m]) begin
              if (command[s].kind == COMMAND_WRITE) begin
                macro_write[m] <= 1'b1;
                macro_address[m] <= command[s].write_address[7:0];
                macro_data[m] <= command[s].immediate;
              end else if (a_uses[s] && a_macro[s] == 3'(m)) begin
                macro_address[m] <= command[s].a_address[7:0];
              end else begin
                macro_address[m] <= command[s].b_address[7:0];
              end
            end
          end
        end else if (load_valid && load_ready && load_macro == 3'(m)) begin
          macro_select[m] <= 1'b1;
          macro_write[m] <= 1'b1;
          macro_address[m] <= load_address;
          macro_data[m] <= load_data;
        end
      end
    end
  end

  // the steps that load at the next edge, for the lanes to decode a cycle ahead
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      step_next_valid[s] = stage3[s].valid && (stage3[s].step.term || !stage3[s].read);
      step_next[s] = stage3[s].step;
    end
  end

  // stream pipeline: edge 0 with the address registers, edge 1 with the macro latch, edge 2
  // with the read-data registers, edge 3 with the crossbar registers
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      entry[s].valid = command_accept[s] && command[s].kind != COMMAND_WRITE;
      entry[s].read = a_uses[s];
      entry[s].step.term = command[s].kind == COMMAND_TERM;
      entry[s].step.lanes = command[s].lanes;
      entry[s].step.clear = command[s].clear;
      entry[s].step.last = command[s].last;
      entry[s].step.subtract = command[s].subtract;
      entry[s].step.b_file = command[s].b_source == SOURCE_FILE;
      entry[s].step.b_slot = command[s].b_address[2:0];
      entry[s].step.shift = command[s].shift;
      entry[s].step.write_word = command[s].write_word;
      entry[s].step.write_file = command[s].write_file;
      entry[s].step.write_slot = command[s].write_slot;
      entry[s].step.relative = command[s].relative;
      entry[s].step.write_address = command[s].write_address;
      entry[s].a_word = a_uses[s];
      entry[s].a_macro = a_macro[s];
      entry[s].a_immediate = command[s].immediate[23:0];
      entry[s].b_word = b_uses[s];
      entry[s].b_macro = b_macro[s];
      entry[s].b_value = b_constant[s];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      step <= '0;
      read_valid <= '0;
      a_select <= '0;
      b_select <= '0;
      a_immediate <= '0;
      b_value <= '0;
      a_word <= '0;
      b_word <= '0;
      select_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        stage1[s] <= entry[s];
        stage2[s] <= stage1[s];
        stage3[s] <= stage2[s];

        // one-hot selects for the crossbar, decoded a cycle ahead
        select_valid[s] <= stage2[s].valid;
        a_select[s] <= '0;
        b_select[s] <= '0;
        if (stage2[s].a_word) begin
          a_select[s][stage2[s].a_macro] <= 1'b1;
        end
        if (stage2[s].b_word) begin
          b_select[s][stage2[s].b_macro] <= 1'b1;
        end
        a_word[s] <= stage2[s].a_word;
        b_word[s] <= stage2[s].b_word;
        a_immediate[s] <= stage2[s].a_immediate;
        b_value[s] <= stage2[s].b_value;

        step[s] <= step_next[s];
        read_valid[s] <= stage3[s].valid && stage3[s].read;
      end
    end
  end

  // debug read through the same path, counted from the address register to the data register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      debug_stage <= 3'd0;
      debug_one_hot <= '0;
      debug_select_valid <= 1'b0;
      debug_select <= '0;
      debug_count <= 4'd0;
      debug_done <= 1'b0;
      debug_data <= '0;
      debug_cycles <= 4'd0;
    end else begin
      debug_done <= 1'b0;
      debug_select_valid <= 1'b0;
      if (debug_accept) begin
        debug_stage <= 3'd1;
        debug_count <= 4'd0;
        debug_one_hot <= '0;
        debug_one_hot[debug_macro] <= 1'b1;
      end else if (debug_stage != 3'd0) begin
        debug_count <= debug_count + 4'd1;
        debug_stage <= debug_stage + 3'd1;
        if (debug_stage == 3'd2) begin
          debug_select_valid <= 1'b1;
          debug_select <= debug_one_hot;
        end
        if (debug_stage == 3'd4) begin
          debug_stage <= 3'd0;
          debug_done <= 1'b1;
          debug_data <= debug_word;
          debug_cycles <= debug_count + 4'd1;
        end
      end
    end
  end

endmodule
