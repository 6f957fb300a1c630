module mfu_column_builder
  import mfu_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              start,
  input  logic [4:0]        joints,
  input  logic [15:0][3:0]  parents,
  input  logic [16:1]       has_child,
  input  logic [4:0]        progress,
  output logic              done,
  // column stream
  output logic              command_valid,
  input  logic              command_ready,
  output lane_command_t     command,
  input  logic              read_valid,
  input  logic [31:0]       read_data,
  input  logic              stream_idle,
  output logic              busy
);

  // once the composite pass is over, its lanes join the column lanes
  localparam int WIDTH = COLUMN_WIDTH + COMPOSITE_LANES;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_TAU,
    PHASE_BATCH_WAIT,
    PHASE_BATCH_BASE,
    PHASE_LEVEL_CHECK,
    PHASE_INIT,
    PHASE_LEVEL,
    PHASE_ROTATE,
    PHASE_NEXT_LEVEL,
    PHASE_FINISH
  } phase_t;

  function automatic logic [8:0] triangle(input logic [4:0] i);
    logic [9:0] product;
    product = 10'(i) * 10'(i - 5'd1);
    return product[9:1];
  endfunction

  function automatic logic [1:0] third(input logic [4:0] index);
    return index < 5'd3 ? 2'd0 : index < 5'd6 ? 2'd1 : 2'd2;
  endfunction

  function automatic logic [1:0] remainder(input logic [4:0] index);
    return index < 5'd3 ? index[1:0] : index < 5'd6 ? 2'(index - 5'd3) : 2'(index - 5'd6);
  endfunction

  function automatic logic [LANES-1:0] lane(input logic [4:0] first, input logic [4:0] column_slot);
    return LANES'(1) << (first + column_slot);
  endfunction

  phase_t                  phase;
  logic [4:0]              k;
  logic [4:0]              top;
  logic [4:0]              bottom;
  logic [4:0]              level;
  logic [4:0]              tau_lane;
  logic [4:0]              first_lane;
  logic [WIDTH-1:0]        active;
  logic [WIDTH-1:0][4:0]   position;
  logic [WIDTH-1:0]        walking;
  logic [WIDTH-1:0]        walking_next;
  logic [LANES-1:0]        walking_lanes;

  logic [3:0]              level_parent;
  logic [7:0]              transform_base;
  logic [8:0]              column_base;
  source_t                 column_source;
  logic [4:0]              slot_of_level;

  logic [11:0][23:0]       captured;
  logic [11:0]             captured_valid;
  logic [3:0][4:0]         capture_pipe;
  logic [4:0]              capture_entry;

  lane_command_t           next;
  logic                    next_valid;
  logic                    needs_capture;
  logic [3:0]              capture_index;
  logic                    take;
  logic                    issued;
  logic                    quiet;
  logic [4:0]              capture_issued;
  logic [1:0]              axis;
  logic [2:0]              term;

  // columns of the batch that walk at this level
  always_comb begin
    walking_lanes = '0;
    for (int m = 0; m < WIDTH; m++) begin
      walking[m] = active[m] && position[m] == level;
      if (walking[m]) begin
        walking_lanes = walking_lanes | lane(first_lane, 5'(m));
      end
    end
  end

  // walking lanes at the level below, with the positions as they stand after this cycle
  always_comb begin
    walking_next = '0;
    for (int m = 0; m < WIDTH; m++) begin
      if (phase == PHASE_NEXT_LEVEL) begin
        walking_next[m] = active[m] && position[m] == level - 5'd1;
      end else begin
        walking_next[m] = active[m] && (walking[m] ? 5'(level_parent) : position[m]) == level - 5'd1;
      end
    end
  end

  assign level_parent = parents[level - 5'd1];
  assign transform_base = 8'(level - 5'd1) * 8'd12;
  assign column_base = 9'(level - 5'd1) * 9'd10;
  assign column_source = has_child[level] ? SOURCE_COLUMN : SOURCE_INERTIA;
  assign slot_of_level = top - level;

  // axis and term of the moment operations, positions 9 to 23 of a level
  always_comb begin
    if (k < 5'd14) begin
      axis = 2'd0;
      term = 3'(k - 5'd9);
    end else if (k < 5'd19) begin
      axis = 2'd1;
      term = 3'(k - 5'd14);
    end else begin
      axis = 2'd2;
      term = 3'(k - 5'd19);
    end
  end

  // command of the current position
  always_comb begin
    next = '0;
    next.kind = COMMAND_TERM;
    next.shift = 5'd14;
    next.b_source = SOURCE_ONE22;
    next.clear = 1'b1;
    next.last = 1'b1;
    next_valid = 1'b1;
    needs_capture = 1'b0;
    capture_index = 4'd0;
    capture_entry = '0;

    case (phase)
      PHASE_TAU: begin
        next.lanes = lane(5'(COLUMN_FIRST), tau_lane);
        next.a_source = SOURCE_INERTIA;
        next.a_address = 9'(COLUMN_TAU) + 9'(k);
        next.write_word = 1'b1;
        next.write_address = 9'(COLUMN_TAU) + 9'(k);
      end
      PHASE_BATCH_BASE: begin
        next.kind = COMMAND_BASE;
        next.lanes = lane(first_lane, k);
        next.write_address = 9'(COLUMN_MASS) + triangle(top - k) - 9'd1;
      end
      PHASE_INIT: begin
        // f = (-h1, h0, 0) and n = (xz, yz, zz) of the final composite, and H[j][j] = zz
        next.lanes = lane(first_lane, slot_of_level);
        next.a_source = column_source;
        next.write_file = 1'b1;
        next.write_slot = 3'(k);
        case (k[2:0])
          3'd0: begin
            next.a_address = column_base + 9'd2;
            next.subtract = 1'b1;
          end
          3'd1: next.a_address = column_base + 9'd1;
          3'd2: begin
            next.a_source = SOURCE_IMMEDIATE;
          end
          3'd3: next.a_address = column_base + 9'd8;
          3'd4: next.a_address = column_base + 9'd9;
          default: begin
            next.a_address = column_base + 9'd6;
            next.write_word = 1'b1;
            next.write_address = 9'(COLUMN_MASS) + triangle(level) + 9'(level) - 9'd1;
          end
        endcase
      end
      PHASE_LEVEL: begin
        next.lanes = walking_lanes;
        next.b_source = SOURCE_FILE;
        if (k < 5'd9) begin
          // f'[a] = sum E[b][a] f[b], into slots 6, 7, 0
          next.clear = k == 5'd0 || k == 5'd3 || k == 5'd6;
          next.last = k == 5'd2 || k == 5'd5 || k == 5'd8;
          next.a_source = SOURCE_TRANSFORM;
          next.a_address = 9'(transform_base) + 9'(3 * remainder(k)) + 9'(third(k));
          next.b_address = 9'(remainder(k));
          next.write_file = 1'b1;
          next.write_slot = k < 5'd3 ? 3'd6 : k < 5'd6 ? 3'd7 : 3'd0;
          capture_entry = {1'b1, 4'(3 * remainder(k)) + 4'(third(k))};
        end else if (term < 3'd3) begin
          // E[b][a] n[b] into n'[a], slots 1, 2, 3; n'[2] is also H[i][p]
          next.clear = term == 3'd0;
          next.last = 1'b0;
          next.a_source = SOURCE_IMMEDIATE;
          capture_index = 4'(3 * term) + 4'(axis);
          needs_capture = 1'b1;
          next.b_address = 9'd3 + 9'(term);
          next.write_file = 1'b1;
          next.write_slot = 3'd1 + 3'(axis);
          next.write_word = axis == 2'd2;
          next.relative = 1'b1;
          next.write_address = 9'(level_parent);
        end else begin
          // r[a+1] f'[a+2] - r[a+2] f'[a+1]; each r is read once and reused
          next.clear = 1'b0;
          next.last = term == 3'd4;
          case ({axis, term[0]})
            3'b001: begin
              next.a_source = SOURCE_TRANSFORM;
              next.a_address = 9'(transform_base) + 9'd10;
              next.b_address = 9'd0;
              capture_entry = {1'b1, 4'd10};
            end
            3'b000: begin
              next.a_source = SOURCE_TRANSFORM;
              next.a_address = 9'(transform_base) + 9'd11;
              next.b_address = 9'd7;
              next.subtract = 1'b1;
              capture_entry = {1'b1, 4'd11};
            end
            3'b011: begin
              next.a_source = SOURCE_IMMEDIATE;
              capture_index = 4'd11;
              needs_capture = 1'b1;
              next.b_address = 9'd6;
            end
            3'b010: begin
              next.a_source = SOURCE_TRANSFORM;
              next.a_address = 9'(transform_base) + 9'd9;
              next.b_address = 9'd0;
              next.subtract = 1'b1;
              capture_entry = {1'b1, 4'd9};
            end
            3'b101: begin
              next.a_source = SOURCE_IMMEDIATE;
              capture_index = 4'd10;
              needs_capture = 1'b1;
              next.b_address = 9'd6;
              next.subtract = 1'b1;
            end
            default: begin
              next.a_source = SOURCE_IMMEDIATE;
              capture_index = 4'd9;
              needs_capture = 1'b1;
              next.b_address = 9'd7;
            end
          endcase
        end
      end
      PHASE_ROTATE: begin
        // the new force and moment sit six slots on
        next.kind = COMMAND_BASE;
        next.lanes = walking_lanes;
        next.relative = 1'b1;
        next.write_slot = 3'd6;
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase

    next.immediate = {8'd0, captured[capture_index]};
    if (phase == PHASE_INIT && k == 5'd2) begin
      next.immediate = '0;
    end
    if (needs_capture && !captured_valid[capture_index]) begin
      next_valid = 1'b0;
    end
  end

  // command register: the next command is taken while the current one leaves, so that the
  // ready path does not run through the sequence decode
  assign take = next_valid && (!command_valid || command_ready);
  assign issued = command_valid && command_ready;

  // every accumulation taken so far has retired; only a clear in the command register can be
  // one that the lane array does not count yet
  assign quiet = stream_idle && !(command_valid && command.kind == COMMAND_TERM && command.clear);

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
  assign busy = phase != PHASE_IDLE;

  // batches of columns from the leaves, each walked up to the root
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      k <= '0;
      top <= '0;
      bottom <= '0;
      level <= '0;
      tau_lane <= '0;
      first_lane <= 5'(COLUMN_FIRST);
      active <= '0;
      position <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_TAU;
            k <= '0;
            tau_lane <= '0;
            top <= joints;
          end
        end
        PHASE_TAU: begin
          if (take) begin
            k <= k + 5'd1;
            tau_lane <= tau_lane == 5'(COLUMN_WIDTH - 1) ? 5'd0 : tau_lane + 5'd1;
            if (k + 5'd1 == joints) begin
              phase <= PHASE_BATCH_WAIT;
            end
          end
        end
        PHASE_BATCH_WAIT: begin
          if (quiet) begin
            phase <= PHASE_BATCH_BASE;
            k <= '0;
            if (progress == 5'd1) begin
              first_lane <= 5'd0;
              bottom <= top > 5'(WIDTH) ? top - 5'(WIDTH) + 5'd1 : 5'd1;
            end else begin
              first_lane <= 5'(COLUMN_FIRST);
              bottom <= top > 5'(COLUMN_WIDTH) ? top - 5'(COLUMN_WIDTH) + 5'd1 : 5'd1;
            end
            active <= '0;
            level <= top;
          end
        end
        PHASE_BATCH_BASE: begin
          if (take) begin
            k <= k + 5'd1;
            if (top - k == bottom) begin
              phase <= PHASE_LEVEL_CHECK;
            end
          end
        end
        PHASE_LEVEL_CHECK: begin
          // a new column joins at its own level once its composite is final; a level that
          // nobody walks is passed over
          k <= '0;
          if (level >= bottom) begin
            if (progress <= level + 5'd1) begin
              phase <= PHASE_INIT;
            end
          end else if (level_parent != 4'd0 && walking != '0) begin
            phase <= PHASE_LEVEL;
          end else begin
            phase <= PHASE_NEXT_LEVEL;
          end
        end
        PHASE_INIT: begin
          if (take) begin
            k <= k + 5'd1;
            if (k == 5'd5) begin
              for (int m = 0; m < WIDTH; m++) begin
                if (5'(m) == slot_of_level) begin
                  active[m] <= 1'b1;
                  position[m] <= level;
                end
              end
              k <= '0;
              phase <= level_parent != 4'd0 ? PHASE_LEVEL : PHASE_NEXT_LEVEL;
            end
          end
        end
        PHASE_LEVEL: begin
          if (take) begin
            k <= k + 5'd1;
            if (k == 5'd23) begin
              phase <= PHASE_ROTATE;
            end
          end
        end
        PHASE_ROTATE: begin
          if (take) begin
            for (int m = 0; m < WIDTH; m++) begin
              if (walking[m]) begin
                position[m] <= 5'(level_parent);
              end
            end
            k <= '0;
            if (level == 5'd1 || level - 5'd1 >= bottom) begin
              phase <= PHASE_NEXT_LEVEL;
            end else begin
              // the next level has no new column, so its walk can start at once
              level <= level - 5'd1;
              phase <= parents[level - 5'd2] != 4'd0 && walking_next != '0 ? PHASE_LEVEL : PHASE_LEVEL_CHECK;
            end
          end
        end
        PHASE_NEXT_LEVEL: begin
          k <= '0;
          if (level == 5'd1) begin
            if (bottom == 5'd1) begin
              phase <= PHASE_FINISH;
            end else begin
              top <= bottom - 5'd1;
              phase <= PHASE_BATCH_WAIT;
            end
          end else if (level - 5'd1 >= bottom) begin
            level <= level - 5'd1;
            phase <= PHASE_LEVEL_CHECK;
          end else begin
            // the next level has no new column, so its walk can start at once
            level <= level - 5'd1;
            phase <= parents[level - 5'd2] != 4'd0 && walking_next != '0 ? PHASE_LEVEL : PHASE_LEVEL_CHECK;
          end
        end
        PHASE_FINISH: begin
          if (quiet) begin
            done <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // values of E and r kept for reuse as immediates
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
