module mfu_solver
  import mfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  buffer,
  input  logic                  solve_start,
  output logic                  solve_done,
  input  logic [1:0][4:0]       column_joints,
  input  logic [1:0][15:0][3:0] column_parents,
  input  logic [1:0][2:0]       column_errors,
  input  logic [1:0][15:0]      column_tags,
  input  logic [1:0]            column_saturation,
  input  logic [1:0]            column_pivot,
  output logic [1:0]            column_release,
  output logic                  command_valid,
  input  logic                  command_ready,
  output lane_command_t         command,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  input  logic                  stream_idle,
  input  logic [LANES-1:0]      lanes_free,
  output logic                  result_valid,
  input  logic                  result_ready,
  output logic                  result_last,
  output logic [31:0]           result_data,
  output logic                  result_error,
  output logic                  busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_TERM,
    STATE_PARENT,
    STATE_WAIT_IDLE,
    STATE_STATUS,
    STATE_READ,
    STATE_WAIT_READS
  } state_t;

  typedef struct packed {
    logic        last;
    logic        error;
    logic        buffer;
    logic [31:0] data;
  } beat_t;

  localparam int QUEUE_DEPTH = 4;
  localparam int FILE_REACH = FILE_WORDS;
  localparam logic [LANES-1:0] SOLVER_LANE = LANES'(1) << (LANES - 1);

  state_t                        state;
  logic                          frame_buffer;
  logic [4:0]                    joints;
  logic [4:0]                    joint;
  logic [8:0]                    joint_row;
  logic [3:0]                    ancestor;
  logic [3:0]                    nearest;
  logic [4:0]                    landed;
  logic                          frame_error;

  logic [3:0]                    joint_parent;
  logic [3:0]                    ancestor_parent;
  logic [3:0]                    grandparent;
  logic [3:0]                    term_joint;
  logic [4:0]                    distance;
  logic                          landed_enough;

  logic                          load;
  lane_command_t                 next_command;
  logic                          next_valid;

  // result queue, then the two-entry port buffer
  beat_t [QUEUE_DEPTH-1:0]       queue;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [2:0]                    queue_count;
  logic [2:0]                    outstanding;
  logic                          queue_push;
  beat_t                         queue_in;
  logic                          queue_pop;
  logic                          queue_space;
  logic [4:0]                    returned;
  logic                          read_return;
  logic [3:0]                     read_returns;

  beat_t                         port;
  beat_t                         spare;
  logic                          spare_valid;
  logic                          port_move;
  logic                          port_free;

  logic [31:0]                   status_word;

  assign busy = state != STATE_IDLE || queue_count != 3'd0 || result_valid || spare_valid;

  assign joint_parent = column_parents[frame_buffer][4'(joint - 5'd1)];
  assign ancestor_parent = column_parents[frame_buffer][4'(ancestor - 4'd1)];
  assign grandparent = column_parents[frame_buffer][4'(joint_parent - 4'd1)];
  assign term_joint = state == STATE_PARENT ? nearest : ancestor;
  assign distance = joint - {1'b0, term_joint};
  assign landed_enough = joint <= 5'(FILE_REACH) || landed >= joint - 5'(FILE_REACH);

  assign status_word = {column_tags[frame_buffer],
                        3'd0,
                        column_saturation[frame_buffer] && !frame_error,
                        column_pivot[frame_buffer] && !frame_error,
                        column_errors[frame_buffer],
                        3'd0,
                        joints};

  assign load = !command_valid || command_ready;
  assign queue_space = (queue_count + outstanding) < 3'(QUEUE_DEPTH);

  // backward substitution on one lane: x[i] = z[i] ONE18 - sum over ancestors of L[i][j] x[j];
  // the parent's term goes last, because x of the parent is the one still being computed
  always_comb begin
    next_command = '0;
    next_command.kind = COMMAND_TERM;
    next_command.lanes = SOLVER_LANE;
    next_command.a_source = SOURCE_COLUMN;
    next_command.b_source = SOURCE_IMMEDIATE;
    next_valid = 1'b0;

    case (state)
      STATE_CLEAR: begin
        next_command.clear = 1'b1;
        next_command.last = joint_parent == 4'd0;
        next_command.a_address = 9'(COLUMN_TAU) + 9'(joint) - 9'd1;
        next_command.immediate = {8'd0, ONE18};
        next_command.shift = 5'd10;
        next_command.write_word = 1'b1;
        next_command.write_file = 1'b1;
        next_command.write_slot = 3'(joint - 5'd1);
        next_command.write_address = 9'(COLUMN_TAU) + 9'(joint) - 9'd1;
        next_valid = landed_enough;
      end

      // a recent x[j] comes from the lane file, an older one from its word
      STATE_TERM,
      STATE_PARENT: begin
        next_command.last = state == STATE_PARENT;
        next_command.subtract = 1'b1;
        next_command.a_address = joint_row + 9'(term_joint) - 9'd1;
        if (distance < 5'(FILE_REACH)) begin
          next_command.b_source = SOURCE_FILE;
          next_command.b_address = 9'(3'(term_joint - 4'd1));
        end else begin
          next_command.b_source = SOURCE_COLUMN;
          next_command.b_address = 9'(COLUMN_TAU) + 9'(term_joint) - 9'd1;
        end
        next_valid = 1'b1;
      end

      STATE_READ: begin
        next_command.kind = COMMAND_READ;
        next_command.a_address = 9'(COLUMN_TAU) + 9'(joint) - 9'd1;
        next_valid = queue_space;
      end

      default: ;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      command_valid <= 1'b0;
      solve_done <= 1'b0;
      frame_buffer <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      solve_done <= 1'b0;

      if (load) begin
        command_valid <= next_valid;
      end

      case (state)
        STATE_IDLE: begin
          if (solve_start) begin
            frame_buffer <= buffer;
            frame_error <= column_errors[buffer] != 3'd0;
            state <= column_errors[buffer] != 3'd0 ? STATE_STATUS : STATE_CLEAR;
          end
        end

        STATE_CLEAR: begin
          if (load && next_valid) begin
            if (next_command.last) begin
              state <= joint == joints ? STATE_WAIT_IDLE : STATE_CLEAR;
            end else if (grandparent == 4'd0) begin
              state <= STATE_PARENT;
            end else begin
              state <= STATE_TERM;
            end
          end
        end

        STATE_TERM: begin
          if (load && ancestor_parent == 4'd0) begin
            state <= STATE_PARENT;
          end
        end

        STATE_PARENT: begin
          if (load) begin
            state <= joint == joints ? STATE_WAIT_IDLE : STATE_CLEAR;
          end
        end

        // the status word waits for the last write-back, so that its saturation counts
        STATE_WAIT_IDLE: begin
          if (!command_valid && stream_idle) begin
            state <= STATE_STATUS;
          end
        end

        STATE_STATUS: begin
          if (queue_space) begin
            state <= frame_error ? STATE_WAIT_READS : STATE_READ;
          end
        end

        STATE_READ: begin
          if (load && next_valid && joint == joints) begin
            state <= STATE_WAIT_READS;
          end
        end

        STATE_WAIT_READS: begin
          if (!command_valid && outstanding == 3'd0) begin
            solve_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // joint and ancestor walk
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        joints <= column_joints[buffer];
        joint <= 5'd1;
        joint_row <= 9'(COLUMN_MASS);
        landed <= 5'd0;
      end

      STATE_CLEAR: begin
        if (!command_valid && stream_idle) begin
          landed <= joint - 5'd1;
        end
        if (load && next_valid) begin
          nearest <= joint_parent;
          ancestor <= grandparent;
          if (next_command.last) begin
            joint <= joint + 5'd1;
            joint_row <= joint_row + 9'(joint);
          end
        end
      end

      STATE_TERM: begin
        if (load) begin
          ancestor <= ancestor_parent;
        end
      end

      STATE_PARENT: begin
        if (load) begin
          joint <= joint + 5'd1;
          joint_row <= joint_row + 9'(joint);
        end
      end

      STATE_WAIT_IDLE: begin
        joint <= 5'd1;
      end

      STATE_READ: begin
        if (load && next_valid) begin
          joint <= joint + 5'd1;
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

  // result queue
  assign read_return = read_returns[3] && read_valid;
  assign queue_push = read_return || (state == STATE_STATUS && queue_space);
  assign queue_in.last = read_return ? returned == joints : frame_error;
  assign queue_in.error = !read_return && frame_error;
  assign queue_in.buffer = frame_buffer;
  assign queue_in.data = read_return ? read_data : status_word;

  assign port_move = result_valid && result_ready;
  assign port_free = !result_valid || port_move;
  assign queue_pop = queue_count != 3'd0 && !spare_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      outstanding <= 3'd0;
      returned <= 5'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      outstanding <= outstanding + {2'd0, state == STATE_READ && load && next_valid} - {2'd0, read_return};
      if (state == STATE_STATUS) begin
        returned <= 5'd1;
      end else if (read_return) begin
        returned <= returned + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_in;
    end
  end

  // port buffer: result_ready decides each next state, so a beat is never lost or repeated
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      spare_valid <= 1'b0;
      column_release <= 2'b00;
      port <= '0;
    end else begin
      column_release <= 2'b00;
      if (port_move && port.last) begin
        column_release[port.buffer] <= 1'b1;
      end

      if (port_free) begin
        if (spare_valid) begin
          result_valid <= 1'b1;
          spare_valid <= 1'b0;
          port <= spare;
        end else begin
          result_valid <= queue_pop;
          if (queue_pop) begin
            port <= queue[queue_read];
          end
        end
      end else if (queue_pop) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && queue_pop) begin
      spare <= queue[queue_read];
    end
  end

  assign result_last = port.last;
  assign result_data = port.data;
  assign result_error = port.error;

  // read_valid also marks the operand reads of terms, so a read is followed by its fixed latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_returns <= 4'd0;
    end else begin
      read_returns <= {read_returns[2:0], command_valid && command_ready && command.kind == COMMAND_READ};
    end
  end

endmodule
