module mfu_sparse_factorizer
  import mfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            column_full,
  input  logic [1:0][4:0]       column_joints,
  input  logic [1:0][15:0][3:0] column_parents,
  input  logic [1:0][2:0]       column_errors,
  output logic                  buffer,
  output logic                  solve_start,
  input  logic                  solve_done,
  output logic                  pivot_error,
  output logic                  reciprocal_start,
  output logic [23:0]           reciprocal_pivot,
  input  logic                  reciprocal_done,
  input  logic [31:0]           reciprocal_word,
  input  logic                  reciprocal_not_positive,
  output logic                  command_valid,
  input  logic                  command_ready,
  output lane_command_t         command,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  input  logic                  stream_idle,
  input  logic [LANES-1:0]      lanes_free,
  output logic                  busy
);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_WALK,
    STATE_FIRST_READ,
    STATE_WAIT_STEP,
    STATE_WRITE_RECIPROCAL,
    STATE_CRITICAL_SCALE,
    STATE_SCALE,
    STATE_DIAGONAL_CLEAR,
    STATE_DIAGONAL_UPDATE,
    STATE_WAIT_DIAGONAL,
    STATE_READ_PIVOT,
    STATE_UPDATE_CLEAR,
    STATE_UPDATE_TERM,
    STATE_COPY,
    STATE_FORWARD_CLEAR,
    STATE_FORWARD_TERM,
    STATE_SCALE_VECTOR,
    STATE_FINISH,
    STATE_WAIT_SOLVER
  } state_t;

  // with three or more stage B lanes the top lane carries only the next pivot's diagonal, so that
  // its idle flag tells when the pivot word is written and the other updates need not drain first
  localparam bit PIPELINED = B_LANES >= 3;
  localparam int GROUP = PIPELINED ? B_LANES - 1 : B_LANES;
  localparam int FIRST_LANE = PIPELINED ? LANES - 2 : LANES - 1;
  localparam logic [LANES-1:0] CRITICAL_LANE = LANES'(1) << (LANES - 1);
  localparam int PATH_LENGTH = MAX_JOINTS - 1;

  // first word of row i of the mass matrix
  function automatic logic [8:0] row_base(input logic [4:0] joint);
    logic [9:0] product;
    product = 10'(joint) * 10'(joint - 5'd1);
    return 9'(COLUMN_MASS) + product[9:1];
  endfunction

  function automatic logic [LANES-1:0] lane_mask(input logic [1:0] position);
    return LANES'(1) << (FIRST_LANE - int'(position));
  endfunction

  function automatic logic [4:0] reciprocal_shift(input logic [4:0] position, input logic [4:0] bias);
    return position < bias ? 5'd31 : position - bias;
  endfunction

  state_t                         state;
  logic [1:0]                     taken;
  logic [4:0]                     joint;
  logic [8:0]                     joint_row;
  logic [3:0]                     cursor;
  logic                           first_walk;
  logic                           critical;

  // ancestors of the pivot joint, nearest first, as joint - 1, with their row bases
  logic [PATH_LENGTH-1:0][3:0]    path;
  logic [PATH_LENGTH-1:0][8:0]    path_row;
  logic [3:0]                     path_length;

  // current row and column of the path, with the lane and file slot of each
  logic [3:0]                     row;
  logic [1:0]                     row_lane;
  logic [2:0]                     row_slot;
  logic [3:0]                     column;
  logic [1:0]                     column_lane;
  logic [2:0]                     column_slot;
  logic [LANES-1:0]               group_lanes;

  logic [23:0]                    mu;
  logic [4:0]                     position;
  logic [28:0]                    next_reciprocal;
  logic                           next_ready;
  logic                           pivot_pending;
  logic [3:0]                     read_returns;
  logic [8:0]                     pivot_address;
  logic                           read_due;
  logic                           diagonal_loaded;
  logic                           insert_read;
  logic                           bulk_state;
  logic                           advance;

  logic                           load;
  lane_command_t                  next_command;
  logic                           next_valid;
  state_t                         next_state;

  logic [3:0]                     parent;
  logic [3:0]                     row_joint;
  logic [8:0]                     row_address;
  logic [3:0]                     column_joint;
  logic [8:0]                     column_address;
  logic [8:0]                     pivot_column_address;
  logic [8:0]                     vector_address;
  logic [8:0]                     row_vector_address;
  logic                           row_last_in_group;
  logic                           row_in_column;
  logic                           row_in_path;

  logic [3:0]                     next_row;
  logic [1:0]                     next_row_lane;
  logic [2:0]                     next_row_slot;
  logic                           next_row_lane_wraps;

  assign busy = state != STATE_IDLE;

  // walker lookups
  assign parent = column_parents[buffer][cursor];
  assign row_joint = path[row];
  assign column_joint = path[column];
  assign row_address = path_row[row] + 9'(column_joint);
  assign column_address = joint_row + 9'(column_joint);
  assign pivot_column_address = joint_row + 9'(row_joint);
  assign vector_address = 9'(COLUMN_TAU) + 9'(joint) - 9'd1;
  assign row_vector_address = 9'(COLUMN_TAU) + 9'(row_joint);

  // row stepping inside a group of lanes
  assign next_row = row + 4'd1;
  assign next_row_lane_wraps = row_lane == 2'(GROUP - 1);
  assign next_row_lane = next_row_lane_wraps ? 2'd0 : row_lane + 2'd1;
  assign next_row_slot = next_row_lane_wraps ? row_slot + 3'd1 : row_slot;
  assign row_last_in_group = next_row_lane_wraps;
  assign row_in_column = next_row <= column;
  assign row_in_path = next_row < path_length;

  assign load = !command_valid || command_ready;

  // the pivot read goes into the update stream once the critical lane has written the diagonal
  assign bulk_state = state == STATE_SCALE || state == STATE_UPDATE_CLEAR || state == STATE_UPDATE_TERM
                      || state == STATE_COPY || state == STATE_FORWARD_CLEAR
                      || state == STATE_FORWARD_TERM || state == STATE_SCALE_VECTOR
                      || state == STATE_WALK || state == STATE_WAIT_STEP;
  assign insert_read = PIPELINED && read_due && !diagonal_loaded && lanes_free[LANES-1] && bulk_state;
  assign advance = load && !insert_read;

  // next command and state
  always_comb begin
    next_command = '0;
    next_command.kind = COMMAND_TERM;
    next_command.a_source = SOURCE_COLUMN;
    next_command.b_source = SOURCE_IMMEDIATE;
    next_valid = 1'b0;
    next_state = state;

    case (state)
      STATE_FIRST_READ: begin
        next_command.kind = COMMAND_READ;
        next_command.a_address = joint_row + 9'(joint) - 9'd1;
        next_valid = 1'b1;
        next_state = STATE_WAIT_STEP;
      end

      STATE_WRITE_RECIPROCAL: begin
        next_command.kind = COMMAND_WRITE;
        next_command.write_address = 9'(COLUMN_RECIPROCAL) + 9'(joint) - 9'd1;
        next_command.immediate = {3'd0, position, mu};
        next_valid = 1'b1;
        if (critical) begin
          next_state = PIPELINED ? STATE_CRITICAL_SCALE : STATE_SCALE;
        end else if (joint == 5'd1) begin
          next_state = STATE_SCALE;
        end else begin
          next_state = STATE_READ_PIVOT;
        end
      end

      STATE_CRITICAL_SCALE: begin
        next_command.lanes = CRITICAL_LANE;
        next_command.clear = 1'b1;
        next_command.last = 1'b1;
        next_command.a_address = joint_row + 9'(path[0]);
        next_command.immediate = {8'd0, mu};
        next_command.shift = reciprocal_shift(position, 5'd4);
        next_command.write_file = 1'b1;
        next_valid = 1'b1;
        next_state = STATE_DIAGONAL_CLEAR;
      end

      // factor entries of the pivot row, kept in the lane files
      STATE_SCALE: begin
        next_command.lanes = lane_mask(row_lane);
        next_command.clear = 1'b1;
        next_command.last = 1'b1;
        next_command.a_address = pivot_column_address;
        next_command.immediate = {8'd0, mu};
        next_command.shift = reciprocal_shift(position, 5'd4);
        next_command.write_file = 1'b1;
        next_command.write_slot = row_slot;
        next_valid = path_length != 4'd0;
        if (path_length == 4'd0) begin
          next_state = STATE_SCALE_VECTOR;
        end else if (!row_in_path) begin
          if (critical) begin
            next_state = PIPELINED ? STATE_DIAGONAL_UPDATE : STATE_DIAGONAL_CLEAR;
          end else begin
            next_state = STATE_UPDATE_CLEAR;
          end
        end
      end

      // the next pivot's diagonal goes ahead of the other updates
      STATE_DIAGONAL_CLEAR: begin
        next_command.lanes = CRITICAL_LANE;
        next_command.clear = 1'b1;
        next_command.a_address = path_row[0] + 9'(path[0]);
        next_command.immediate = {8'd0, ONE18};
        next_command.shift = 5'd10;
        next_command.write_word = 1'b1;
        next_command.write_address = path_row[0] + 9'(path[0]);
        next_valid = 1'b1;
        next_state = PIPELINED ? STATE_SCALE : STATE_DIAGONAL_UPDATE;
      end

      STATE_DIAGONAL_UPDATE: begin
        next_command.lanes = CRITICAL_LANE;
        next_command.last = 1'b1;
        next_command.subtract = 1'b1;
        next_command.a_address = joint_row + 9'(path[0]);
        next_command.b_source = SOURCE_FILE;
        next_valid = 1'b1;
        next_state = PIPELINED ? STATE_UPDATE_CLEAR : STATE_WAIT_DIAGONAL;
      end

      STATE_READ_PIVOT: begin
        next_command.kind = COMMAND_READ;
        next_command.a_address = pivot_address;
        next_valid = 1'b1;
        next_state = critical ? STATE_UPDATE_CLEAR : STATE_SCALE;
      end

      // H[i][j] = H[i][j] ONE18 - L[k][i] H[k][j], rows of one file slot at a time
      STATE_UPDATE_CLEAR: begin
        next_command.lanes = lane_mask(row_lane);
        next_command.clear = 1'b1;
        next_command.a_address = row_address;
        next_command.immediate = {8'd0, ONE18};
        next_command.shift = 5'd10;
        next_command.write_word = 1'b1;
        next_command.write_address = row_address;
        next_valid = !(critical && column == 4'd0);
        if (critical && column == 4'd0) begin
          next_state = STATE_COPY;
        end else if (row_last_in_group || !row_in_column) begin
          next_state = STATE_UPDATE_TERM;
        end
      end

      STATE_UPDATE_TERM: begin
        next_command.lanes = group_lanes;
        next_command.last = 1'b1;
        next_command.subtract = 1'b1;
        next_command.a_address = column_address;
        next_command.b_source = SOURCE_FILE;
        next_command.b_address = 9'(row_slot);
        next_valid = 1'b1;
        next_state = row_in_column ? STATE_UPDATE_CLEAR : STATE_COPY;
      end

      // the factor entry replaces H[k][j] once no update reads it
      STATE_COPY: begin
        next_command.lanes = lane_mask(column_lane);
        next_command.clear = 1'b1;
        next_command.last = 1'b1;
        next_command.a_source = SOURCE_IMMEDIATE;
        next_command.immediate = {8'd0, ONE22};
        next_command.b_source = SOURCE_FILE;
        next_command.b_address = 9'(column_slot);
        next_command.shift = 5'd14;
        next_command.write_word = 1'b1;
        next_command.write_address = column_address;
        next_valid = 1'b1;
        if (column + 4'd1 < path_length) begin
          next_state = STATE_UPDATE_CLEAR;
        end else begin
          next_state = STATE_FORWARD_CLEAR;
        end
      end

      // forward substitution of this pivot: y[i] = y[i] ONE18 - L[k][i] y[k]
      STATE_FORWARD_CLEAR: begin
        next_command.lanes = lane_mask(row_lane);
        next_command.clear = 1'b1;
        next_command.a_address = row_vector_address;
        next_command.immediate = {8'd0, ONE18};
        next_command.shift = 5'd10;
        next_command.write_word = 1'b1;
        next_command.write_address = row_vector_address;
        next_valid = path_length != 4'd0;
        if (path_length == 4'd0) begin
          next_state = STATE_SCALE_VECTOR;
        end else if (row_last_in_group || !row_in_path) begin
          next_state = STATE_FORWARD_TERM;
        end
      end

      STATE_FORWARD_TERM: begin
        next_command.lanes = group_lanes;
        next_command.last = 1'b1;
        next_command.subtract = 1'b1;
        next_command.a_address = vector_address;
        next_command.b_source = SOURCE_FILE;
        next_command.b_address = 9'(row_slot);
        next_valid = 1'b1;
        next_state = row_in_path ? STATE_FORWARD_CLEAR : STATE_SCALE_VECTOR;
      end

      // z[k] = y[k] mu[k], after every read of y[k]
      STATE_SCALE_VECTOR: begin
        next_command.lanes = lane_mask(2'd0);
        next_command.clear = 1'b1;
        next_command.last = 1'b1;
        next_command.a_address = vector_address;
        next_command.immediate = {8'd0, mu};
        next_command.shift = reciprocal_shift(position, 5'd1);
        next_command.write_word = 1'b1;
        next_command.write_address = vector_address;
        next_valid = 1'b1;
        next_state = joint == 5'd1 ? STATE_FINISH : STATE_WALK;
      end

      default: ;
    endcase

    if (insert_read) begin
      next_command = '0;
      next_command.kind = COMMAND_READ;
      next_command.a_source = SOURCE_COLUMN;
      next_command.a_address = pivot_address;
      next_valid = 1'b1;
      next_state = state;
    end
  end

  // control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      buffer <= 1'b0;
      taken <= 2'b00;
      command_valid <= 1'b0;
      solve_start <= 1'b0;
      pivot_error <= 1'b0;
      reciprocal_start <= 1'b0;
      next_ready <= 1'b0;
      pivot_pending <= 1'b0;
      read_due <= 1'b0;
      diagonal_loaded <= 1'b0;
      first_walk <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      pivot_error <= 1'b0;
      reciprocal_start <= 1'b0;

      for (int index = 0; index < 2; index++) begin
        if (!column_full[index]) begin
          taken[index] <= 1'b0;
        end
      end

      if (load) begin
        command_valid <= next_valid;
      end

      // pivot read behind the critical lane
      if (load) begin
        diagonal_loaded <= PIPELINED && state == STATE_DIAGONAL_UPDATE;
      end
      if (load && state == STATE_DIAGONAL_UPDATE && PIPELINED) begin
        read_due <= 1'b1;
      end
      if (load && insert_read) begin
        read_due <= 1'b0;
        pivot_pending <= 1'b1;
      end

      // pivot read and reciprocal
      if (pivot_pending && read_returns[3] && read_valid) begin
        pivot_pending <= 1'b0;
        reciprocal_start <= 1'b1;
      end
      if (reciprocal_done) begin
        next_ready <= 1'b1;
        pivot_error <= reciprocal_not_positive;
      end

      case (state)
        STATE_IDLE: begin
          if (column_full[buffer] && !taken[buffer]) begin
            taken[buffer] <= 1'b1;
            if (column_errors[buffer] != 3'd0) begin
              solve_start <= 1'b1;
              state <= STATE_WAIT_SOLVER;
            end else begin
              first_walk <= 1'b1;
              state <= STATE_WALK;
            end
          end
        end

        STATE_WALK: begin
          if (parent == 4'd0 || path_length == 4'(PATH_LENGTH)) begin
            state <= first_walk ? STATE_FIRST_READ : STATE_WAIT_STEP;
            first_walk <= 1'b0;
          end
        end

        STATE_FIRST_READ: begin
          if (load) begin
            pivot_pending <= 1'b1;
            state <= next_state;
          end
        end

        STATE_WAIT_STEP: begin
          if (!command_valid && stream_idle && next_ready && !read_due && !pivot_pending && !reciprocal_start) begin
            next_ready <= 1'b0;
            state <= STATE_WRITE_RECIPROCAL;
          end
        end

        STATE_WAIT_DIAGONAL: begin
          if (!command_valid && stream_idle) begin
            state <= STATE_READ_PIVOT;
          end
        end

        STATE_READ_PIVOT: begin
          if (load) begin
            pivot_pending <= 1'b1;
            state <= next_state;
          end
        end

        STATE_FINISH: begin
          if (!command_valid && stream_idle) begin
            solve_start <= 1'b1;
            state <= STATE_WAIT_SOLVER;
          end
        end

        STATE_WAIT_SOLVER: begin
          if (solve_done) begin
            buffer <= !buffer;
            state <= STATE_IDLE;
          end
        end

        default: begin
          if (load) begin
            state <= next_state;
          end
        end
      endcase
    end
  end

  // walker and loop counters
  always_ff @(posedge clk) begin
    if (reciprocal_done) begin
      next_reciprocal <= reciprocal_word[28:0];
    end

    if (pivot_pending && read_returns[3] && read_valid) begin
      reciprocal_pivot <= read_data[23:0];
    end

    case (state)
      STATE_IDLE: begin
        joint <= column_joints[buffer];
        joint_row <= row_base(column_joints[buffer]);
        cursor <= 4'(column_joints[buffer] - 5'd1);
        path_length <= 4'd0;
      end

      STATE_WALK: begin
        if (parent != 4'd0 && path_length != 4'(PATH_LENGTH)) begin
          path[path_length] <= parent - 4'd1;
          path_row[path_length] <= row_base({1'b0, parent});
          path_length <= path_length + 4'd1;
          cursor <= parent - 4'd1;
        end
        critical <= path_length != 4'd0 && {1'b0, path[0]} == joint - 5'd2;
        row <= 4'd0;
        row_lane <= 2'd0;
        row_slot <= 3'd0;
        column <= 4'd0;
        column_lane <= 2'd0;
        column_slot <= 3'd0;
        group_lanes <= '0;
      end

      STATE_WAIT_STEP: begin
        mu <= next_reciprocal[23:0];
        position <= next_reciprocal[28:24];
      end

      STATE_WRITE_RECIPROCAL: begin
        pivot_address <= joint_row - 9'd1;
      end

      STATE_SCALE: begin
        if (advance) begin
          if (row_in_path) begin
            row <= next_row;
            row_lane <= next_row_lane;
            row_slot <= next_row_slot;
          end else begin
            row <= 4'd0;
            row_lane <= 2'd0;
            row_slot <= 3'd0;
          end
        end
      end

      STATE_UPDATE_CLEAR: begin
        if (advance && next_valid) begin
          group_lanes <= group_lanes | lane_mask(row_lane);
          if (row_in_column && !row_last_in_group) begin
            row <= next_row;
            row_lane <= next_row_lane;
            row_slot <= next_row_slot;
          end
        end
      end

      STATE_UPDATE_TERM: begin
        if (advance) begin
          group_lanes <= '0;
          if (row_in_column) begin
            row <= next_row;
            row_lane <= next_row_lane;
            row_slot <= next_row_slot;
          end
        end
      end

      STATE_COPY: begin
        if (advance) begin
          row <= 4'd0;
          row_lane <= 2'd0;
          row_slot <= 3'd0;
          column <= column + 4'd1;
          if (column_lane == 2'(GROUP - 1)) begin
            column_lane <= 2'd0;
            column_slot <= column_slot + 3'd1;
          end else begin
            column_lane <= column_lane + 2'd1;
          end
        end
      end

      STATE_FORWARD_CLEAR: begin
        if (advance) begin
          group_lanes <= group_lanes | lane_mask(row_lane);
          if (row_in_path && !row_last_in_group) begin
            row <= next_row;
            row_lane <= next_row_lane;
            row_slot <= next_row_slot;
          end
        end
      end

      STATE_FORWARD_TERM: begin
        if (advance) begin
          group_lanes <= '0;
          if (row_in_path) begin
            row <= next_row;
            row_lane <= next_row_lane;
            row_slot <= next_row_slot;
          end
        end
      end

      STATE_SCALE_VECTOR: begin
        if (advance) begin
          joint <= joint - 5'd1;
          joint_row <= joint_row - 9'(joint) + 9'd1;
          cursor <= 4'(joint - 5'd2);
          path_length <= 4'd0;
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load && next_valid) begin
      command <= next_command;
    end
  end

  // read_valid also marks the operand reads of terms, so a read is followed by its fixed latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_returns <= 4'd0;
    end else begin
      read_returns <= {read_returns[2:0], command_valid && command_ready && command.kind == COMMAND_READ};
    end
  end

endmodule
