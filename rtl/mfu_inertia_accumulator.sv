module mfu_inertia_accumulator
  import mfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  // input buffers from the model loader
  input  logic [1:0]            input_full,
  output logic [1:0]            input_release,
  input  logic [1:0][4:0]       input_joints,
  input  logic [1:0][15:0][3:0] input_parents,
  input  logic [1:0][2:0]       input_errors,
  input  logic [1:0][15:0]      input_tags,
  // column buffers
  output logic                  buffer,
  output logic [1:0]            column_full,
  output logic [1:0][4:0]       column_joints,
  output logic [1:0][15:0][3:0] column_parents,
  output logic [1:0][2:0]       column_errors,
  output logic [1:0][15:0]      column_tags,
  output logic [1:0]            column_saturation,
  output logic [1:0]            column_pivot,
  input  logic [1:0]            column_release,
  input  logic                  stage_b_buffer,
  input  logic                  stage_a_saturation,
  input  logic                  stage_b_saturation,
  input  logic                  pivot_error,
  // column builder
  output logic                  column_start,
  output logic [4:0]            joints,
  output logic [15:0][3:0]      parents,
  output logic [16:1]           has_child,
  output logic [4:0]            progress,
  input  logic                  column_done,
  // composite stream
  output logic                  command_valid,
  input  logic                  command_ready,
  output lane_command_t         command,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  input  logic                  stream_word_idle,
  output logic                  busy
);

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_RUN,
    STAGE_FINISH
  } stage_state_t;

  typedef enum logic [4:0] {
    PHASE_BASE,
    PHASE_JOINT,
    PHASE_COPY,
    PHASE_SETTLE,
    PHASE_LOAD_E,
    PHASE_LOAD_R,
    PHASE_WAIT_LOAD,
    PHASE_U,
    PHASE_W,
    PHASE_T,
    PHASE_WAIT_UW,
    PHASE_H_PARENT,
    PHASE_H,
    PHASE_M,
    PHASE_DIAGONAL_PARENT,
    PHASE_DIAGONAL_CROSS,
    PHASE_DIAGONAL_E,
    PHASE_ROW_PARENT,
    PHASE_ROW,
    PHASE_END,
    PHASE_DONE
  } phase_t;

  // J[a][b] word in the ten-parameter order m, h0..h2, xx yy zz xy xz yz
  function automatic logic [3:0] inertia_word(input logic [1:0] a, input logic [1:0] b);
    logic [3:0] word;
    case ({a, b})
      4'b0000: word = 4'd4;
      4'b0101: word = 4'd5;
      4'b1010: word = 4'd6;
      4'b0001, 4'b0100: word = 4'd7;
      4'b0010, 4'b1000: word = 4'd8;
      default: word = 4'd9;
    endcase
    return word;
  endfunction

  function automatic logic [1:0] third(input logic [3:0] k);
    return k < 4'd3 ? 2'd0 : k < 4'd6 ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [1:0] remainder(input logic [3:0] k);
    return k < 4'd3 ? k[1:0] : k < 4'd6 ? 2'(k - 4'd3) : 2'(k - 4'd6);
  endfunction

  function automatic logic [LANES-1:0] lane(input logic [1:0] index);
    return LANES'(1) << index;
  endfunction

  stage_state_t      stage_state;
  logic [16:1]       child_found;
  phase_t            phase;
  logic [3:0]        k;
  logic [4:0]        joint;
  logic [3:0]        parent;
  logic [16:1]       carried;
  logic              column_finished;
  logic [2:0]        errors;

  logic [7:0]        transform_base;
  logic [8:0]        own_base;
  logic [8:0]        parent_base;
  source_t           own_source;
  source_t           parent_source;

  logic [11:0][23:0] captured;
  logic [11:0]       captured_valid;
  logic [3:0][4:0]   capture_pipe;
  logic [4:0]        capture_entry;

  lane_command_t     next;
  logic              next_valid;
  logic              needs_capture;
  logic [3:0]        capture_index;
  logic              phase_end;
  logic              take;
  logic              issued;
  logic              quiet;
  logic [4:0]        capture_issued;

  // tree of the current model, kept in registers while stage A works on it
  always_comb begin
    child_found = '0;
    for (int child = 2; child <= MAX_JOINTS; child++) begin
      if (5'(child) <= input_joints[buffer] && input_parents[buffer][child - 1] != 4'd0) begin
        child_found[input_parents[buffer][child - 1]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      joints <= '0;
      parents <= '0;
      has_child <= '0;
    end else if (stage_state == STAGE_IDLE) begin
      joints <= input_joints[buffer];
      parents <= input_parents[buffer];
      has_child <= child_found;
    end
  end

  // buffer hand-over and flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_state <= STAGE_IDLE;
      buffer <= 1'b0;
      column_full <= '0;
      column_joints <= '0;
      column_parents <= '0;
      column_errors <= '0;
      column_tags <= '0;
      column_saturation <= '0;
      column_pivot <= '0;
      input_release <= '0;
      column_start <= 1'b0;
      column_finished <= 1'b0;
      errors <= '0;
    end else begin
      input_release <= '0;
      column_start <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (column_release[b]) begin
          column_full[b] <= 1'b0;
        end
      end
      if (stage_b_saturation) begin
        column_saturation[stage_b_buffer] <= 1'b1;
      end
      if (pivot_error) begin
        column_pivot[stage_b_buffer] <= 1'b1;
      end
      if (stage_a_saturation) begin
        column_saturation[buffer] <= 1'b1;
      end
      if (column_done) begin
        column_finished <= 1'b1;
      end

      case (stage_state)
        STAGE_IDLE: begin
          if (input_full[buffer] && !column_full[buffer]) begin
            column_joints[buffer] <= input_joints[buffer];
            column_parents[buffer] <= input_parents[buffer];
            column_errors[buffer] <= input_errors[buffer];
            column_tags[buffer] <= input_tags[buffer];
            column_saturation[buffer] <= 1'b0;
            column_pivot[buffer] <= 1'b0;
            errors <= input_errors[buffer];
            column_finished <= 1'b0;
            column_start <= input_errors[buffer] == 3'd0;
            stage_state <= STAGE_RUN;
          end
        end
        STAGE_RUN: begin
          if (errors != 3'd0 || (phase == PHASE_DONE && column_finished)) begin
            stage_state <= STAGE_FINISH;
          end
        end
        default: begin
          input_release[buffer] <= 1'b1;
          column_full[buffer] <= 1'b1;
          buffer <= !buffer;
          stage_state <= STAGE_IDLE;
        end
      endcase
    end
  end

  assign busy = stage_state != STAGE_IDLE;

  // addresses of the step
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transform_base <= '0;
      own_base <= '0;
      parent_base <= '0;
      own_source <= SOURCE_INERTIA;
      parent_source <= SOURCE_INERTIA;
      parent <= '0;
    end else if (phase == PHASE_JOINT) begin
      parent <= parents[joint - 5'd1];
      transform_base <= 8'(joint - 5'd1) * 8'd12;
      own_base <= 9'(joint - 5'd1) * 9'd10;
      parent_base <= 9'(parents[joint - 5'd1] - 4'd1) * 9'd10;
      own_source <= has_child[joint] ? SOURCE_COLUMN : SOURCE_INERTIA;
      parent_source <= carried[parents[joint - 5'd1]] ? SOURCE_COLUMN : SOURCE_INERTIA;
    end
  end

  // command of the current position
  always_comb begin
    next = '0;
    next.kind = COMMAND_TERM;
    next.shift = 5'd14;
    next.b_source = SOURCE_ONE22;
    next_valid = 1'b1;
    needs_capture = 1'b0;
    capture_index = 4'd0;
    phase_end = 1'b0;
    capture_entry = '0;

    case (phase)
      PHASE_BASE: begin
        next.kind = COMMAND_BASE;
        next.lanes = lane(k[1:0]);
        next.write_address = 9'(k);
        phase_end = k == 4'd2;
      end
      PHASE_COPY: begin
        next.lanes = k == 4'd9 ? lane(2'd0) : lane(remainder(k));
        next.clear = 1'b1;
        next.last = 1'b1;
        next.a_source = SOURCE_INERTIA;
        next.a_address = own_base + 9'(k);
        next.write_word = 1'b1;
        next.write_address = own_base + 9'(k);
        phase_end = k == 4'd9;
      end
      PHASE_LOAD_E: begin
        next.lanes = lane(remainder(k));
        next.clear = 1'b1;
        next.last = 1'b1;
        next.a_source = SOURCE_TRANSFORM;
        next.a_address = 9'(transform_base) + 9'(k);
        next.write_file = 1'b1;
        next.write_slot = 3'(third(k));
        capture_entry = {1'b1, k};
        phase_end = k == 4'd8;
      end
      PHASE_LOAD_R: begin
        next.lanes = lane(k[1:0]);
        next.clear = 1'b1;
        next.last = 1'b1;
        next.a_source = SOURCE_TRANSFORM;
        next.a_address = 9'(transform_base) + 9'd9 + 9'(k);
        next.write_file = 1'b1;
        next.write_slot = 3'd3;
        capture_entry = {1'b1, 4'd9 + k};
        phase_end = k == 4'd2;
      end
      PHASE_U: begin
        next.lanes = LANES'(3'b111);
        next.clear = k == 4'd0;
        next.last = k == 4'd2;
        next.a_source = own_source;
        next.a_address = own_base + 9'd1 + 9'(k);
        next.b_source = SOURCE_FILE;
        next.b_address = 9'(k);
        next.write_word = 1'b1;
        next.write_file = 1'b1;
        next.write_slot = 3'd7;
        next.relative = 1'b1;
        next.write_address = 9'(SCRATCH_U);
        phase_end = k == 4'd2;
      end
      PHASE_W: begin
        next.lanes = LANES'(3'b111);
        next.clear = 1'b1;
        next.last = 1'b1;
        next.a_source = own_source;
        next.a_address = own_base;
        next.b_source = SOURCE_FILE;
        next.b_address = 9'd3;
        next.write_word = 1'b1;
        next.relative = 1'b1;
        next.write_address = 9'(SCRATCH_W);
        phase_end = 1'b1;
      end
      PHASE_T: begin
        next.lanes = LANES'(3'b111);
        next.clear = remainder(k) == 2'd0;
        next.last = remainder(k) == 2'd2;
        next.a_source = own_source;
        next.a_address = own_base + 9'(inertia_word(third(k), remainder(k)));
        next.b_source = SOURCE_FILE;
        next.b_address = 9'(remainder(k));
        next.write_file = 1'b1;
        next.write_slot = 3'd4 + 3'(third(k));
        phase_end = k == 4'd8;
      end
      PHASE_H_PARENT: begin
        next.lanes = lane(k[1:0]);
        next.clear = 1'b1;
        next.a_source = parent_source;
        next.a_address = parent_base + 9'd1 + 9'(k);
        next.write_word = 1'b1;
        next.write_address = parent_base + 9'd1 + 9'(k);
        phase_end = k == 4'd2;
      end
      PHASE_H: begin
        next.lanes = LANES'(3'b111);
        next.last = k == 4'd3;
        next.a_source = own_source;
        next.a_address = k == 4'd3 ? own_base : own_base + 9'd1 + 9'(k);
        next.b_source = SOURCE_FILE;
        next.b_address = k == 4'd3 ? 9'd3 : 9'(k);
        phase_end = k == 4'd3;
      end
      PHASE_M: begin
        next.lanes = lane(2'd0);
        next.clear = k == 4'd0;
        next.last = k == 4'd1;
        next.a_source = k == 4'd0 ? parent_source : own_source;
        next.a_address = k == 4'd0 ? parent_base : own_base;
        next.write_word = 1'b1;
        next.write_address = parent_base;
        phase_end = k == 4'd1;
      end
      PHASE_DIAGONAL_PARENT: begin
        next.lanes = lane(k[1:0]);
        next.clear = 1'b1;
        next.a_source = parent_source;
        next.a_address = parent_base + 9'd4 + 9'(k);
        next.write_word = 1'b1;
        next.write_address = parent_base + 9'd4 + 9'(k);
        phase_end = k == 4'd2;
      end
      PHASE_DIAGONAL_CROSS: begin
        // r[c] u[c] twice and r[c] w[c], in the two diagonal lanes other than c
        next.lanes = LANES'(3'b111) & ~lane(third(k));
        next.a_source = SOURCE_COLUMN;
        next.a_address = remainder(k) == 2'd2 ? 9'(SCRATCH_W) + 9'(third(k)) : 9'(SCRATCH_U) + 9'(third(k));
        next.b_source = SOURCE_IMMEDIATE;
        capture_index = 4'd9 + 4'(third(k));
        needs_capture = 1'b1;
        phase_end = k == 4'd8;
      end
      PHASE_DIAGONAL_E: begin
        next.lanes = lane(third(k));
        next.last = remainder(k) == 2'd2;
        next.a_source = SOURCE_IMMEDIATE;
        next.b_source = SOURCE_FILE;
        next.b_address = 9'd4 + 9'(remainder(k));
        capture_index = 4'(3 * remainder(k)) + 4'(third(k));
        needs_capture = 1'b1;
        phase_end = k == 4'd8;
      end
      PHASE_ROW_PARENT: begin
        // row 0 in lanes 1 and 2, then row 1 in lane 2; k counts the three entries
        next.lanes = k == 4'd0 ? lane(2'd1) : lane(2'd2);
        next.clear = 1'b1;
        next.a_source = parent_source;
        next.a_address = parent_base + 9'd7 + 9'(k);
        next.write_word = 1'b1;
        next.write_address = parent_base + 9'd7 + 9'(k);
        phase_end = k == 4'd1 || k == 4'd2;
      end
      PHASE_ROW: begin
        next.lanes = k[3] ? lane(2'd2) : LANES'(3'b110);
        next.subtract = k[2:0] >= 3'd3;
        next.last = k[2:0] == 3'd5;
        next.b_source = SOURCE_FILE;
        case (k[2:0])
          3'd0, 3'd1, 3'd2: begin
            next.a_source = SOURCE_IMMEDIATE;
            next.b_address = 9'd4 + 9'(k[2:0]);
            capture_index = 4'(3 * k[2:0]) + {3'd0, k[3]};
            needs_capture = 1'b1;
          end
          3'd3: begin
            next.a_source = SOURCE_COLUMN;
            next.a_address = 9'(SCRATCH_U) + {8'd0, k[3]};
            next.b_address = 9'd3;
          end
          3'd4: begin
            next.a_source = SOURCE_IMMEDIATE;
            next.b_address = 9'd7;
            capture_index = 4'd9 + {3'd0, k[3]};
            needs_capture = 1'b1;
          end
          default: begin
            next.a_source = SOURCE_COLUMN;
            next.a_address = 9'(SCRATCH_W) + {8'd0, k[3]};
            next.b_address = 9'd3;
          end
        endcase
        phase_end = k[2:0] == 3'd5;
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase

    next.immediate = {8'd0, captured[capture_index]};
    if (needs_capture && !captured_valid[capture_index]) begin
      next_valid = 1'b0;
    end
  end

  // command register: the next command is taken while the current one leaves, so that the
  // ready path does not run through the sequence decode
  assign take = next_valid && stage_state == STAGE_RUN && errors == 3'd0 && (!command_valid || command_ready);
  assign issued = command_valid && command_ready;

  // every word write taken so far has landed; only a clear in the command register can be one
  // that the lane array does not count yet
  assign quiet = stream_word_idle
                 && !(command_valid && command.kind == COMMAND_TERM && command.clear && command.write_word);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command <= '0;
      command_valid <= 1'b0;
      capture_issued <= '0;
    end else if (!command_valid || command_ready) begin
      command <= next;
      command_valid <= take;
      capture_issued <= take ? capture_entry : 5'd0;
    end
  end

  // sequence of the composite pass, leaves to root
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_DONE;
      k <= '0;
      joint <= '0;
      carried <= '0;
      progress <= '0;
    end else if (column_start) begin
      phase <= PHASE_BASE;
      k <= '0;
      joint <= joints;
      carried <= '0;
      progress <= joints + 5'd2;
    end else begin
      case (phase)
        PHASE_JOINT: begin
          k <= '0;
          if (!has_child[joint]) begin
            phase <= PHASE_COPY;
          end else if (parents[joint - 5'd1] == 4'd0) begin
            phase <= PHASE_SETTLE;
          end else begin
            phase <= PHASE_LOAD_E;
          end
        end
        PHASE_SETTLE: begin
          if (quiet) begin
            progress <= joint;
            if (joint == 5'd1) begin
              phase <= PHASE_END;
            end else begin
              joint <= joint - 5'd1;
              phase <= PHASE_JOINT;
            end
          end
        end
        PHASE_WAIT_LOAD: begin
          if (quiet) begin
            progress <= joint + 5'd1;
            phase <= PHASE_U;
          end
        end
        PHASE_WAIT_UW: begin
          if (quiet) begin
            phase <= PHASE_H_PARENT;
          end
        end
        PHASE_END: begin
          if (quiet) begin
            progress <= 5'd1;
            phase <= PHASE_DONE;
          end
        end
        PHASE_DONE: begin
        end
        default: begin
          if (take) begin
            k <= k + 4'd1;
            if (phase_end) begin
              k <= '0;
              case (phase)
                PHASE_BASE: phase <= PHASE_JOINT;
                PHASE_COPY: phase <= parent == 4'd0 ? PHASE_SETTLE : PHASE_LOAD_E;
                PHASE_LOAD_E: phase <= PHASE_LOAD_R;
                PHASE_LOAD_R: phase <= PHASE_WAIT_LOAD;
                PHASE_U: phase <= PHASE_W;
                PHASE_W: phase <= PHASE_T;
                PHASE_T: phase <= PHASE_WAIT_UW;
                PHASE_H_PARENT: phase <= PHASE_H;
                PHASE_H: phase <= PHASE_M;
                PHASE_M: phase <= PHASE_DIAGONAL_PARENT;
                PHASE_DIAGONAL_PARENT: phase <= PHASE_DIAGONAL_CROSS;
                PHASE_DIAGONAL_CROSS: phase <= PHASE_DIAGONAL_E;
                PHASE_DIAGONAL_E: phase <= PHASE_ROW_PARENT;
                PHASE_ROW_PARENT: begin
                  phase <= PHASE_ROW;
                  k <= k == 4'd1 ? 4'd0 : 4'd8;
                end
                PHASE_ROW: begin
                  if (k[3]) begin
                    carried[parent] <= 1'b1;
                    if (joint == 5'd1) begin
                      phase <= PHASE_END;
                    end else begin
                      joint <= joint - 5'd1;
                      phase <= PHASE_JOINT;
                    end
                  end else begin
                    phase <= PHASE_ROW_PARENT;
                    k <= 4'd2;
                  end
                end
                default: phase <= PHASE_DONE;
              endcase
            end
          end
        end
      endcase
    end
  end

  // values of E and r kept from the loads, for reuse as immediates
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_pipe <= '0;
      captured_valid <= '0;
      captured <= '0;
    end else begin
      capture_pipe <= {capture_pipe[2:0], issued ? capture_issued : 5'd0};
      if (capture_pipe[3][4] && read_valid) begin
        captured[capture_pipe[3][3:0]] <= read_data[23:0];
        captured_valid[capture_pipe[3][3:0]] <= 1'b1;
      end

      // a value is stale from the moment its new read is taken
      if (take && capture_entry[4]) begin
        captured_valid[capture_entry[3:0]] <= 1'b0;
      end
    end
  end

endmodule
