module mfu_model_loader (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   model_valid,
  output logic                   model_ready,
  input  logic                   model_last,
  input  logic [63:0]            model_data,
  input  logic                   accept,
  output logic                   write_valid,
  input  logic                   write_ready,
  output logic                   write_bank,
  output logic                   write_buffer,
  output logic [7:0]             write_address,
  output logic [31:0]            write_data,
  output logic [1:0]             input_full,
  input  logic [1:0]             input_release,
  output logic [1:0][4:0]        input_joints,
  output logic [1:0][15:0][3:0]  input_parents,
  output logic [1:0][2:0]        input_errors,
  output logic [1:0][15:0]       input_tags,
  output logic                   busy
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_JOINT,
    DISCARD
  } parse_state_t;

  localparam int ERROR_COUNT = 0;
  localparam int ERROR_PARENT = 1;
  localparam int ERROR_LENGTH = 2;

  localparam logic [3:0] LAST_BEAT = 4'd11;
  localparam logic [3:0] LAST_TRANSFORM_BEAT = 4'd6;
  localparam logic [3:0] TAU_PAGE = 4'hA;

  logic         beat_valid;
  logic         beat_last;
  logic [63:0]  beat_data;

  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic [3:0]   joint_index;
  logic [3:0]   beat_index;
  logic [3:0]   last_joint;
  logic         word_select;
  logic [7:0]   transform_address;
  logic [7:0]   inertia_address;
  logic         fill_buffer;
  logic         fill_buffer_next;
  logic [1:0]   input_full_next;
  logic         model_ready_next;

  // beat decode
  logic         header_beat;
  logic         joint_beat;
  logic         tau_beat;
  logic         transform_beat;
  logic         final_beat;
  logic         two_steps;
  logic         step_done;
  logic         beat_done;
  logic         frame_end;
  logic [4:0]   header_count;
  logic         count_error;
  logic [4:0]   parent;
  logic         parent_error;
  logic         length_error;
  logic [23:0]  write_value;

  assign header_beat = parse_state == EXPECT_HEADER;
  assign joint_beat = parse_state == EXPECT_JOINT;
  assign tau_beat = joint_beat && beat_index == 4'd0;
  assign transform_beat = joint_beat && beat_index != 4'd0 && beat_index <= LAST_TRANSFORM_BEAT;
  assign final_beat = joint_beat && joint_index == last_joint && beat_index == LAST_BEAT;
  assign two_steps = joint_beat && beat_index != 4'd0;

  assign header_count = beat_data[4:0];
  assign count_error = header_count == 5'd0 || header_count > 5'd16;
  assign parent = beat_data[4:0];
  assign parent_error = parent > {1'b0, joint_index};

  // model_last must come exactly on the final joint beat
  always_comb begin
    length_error = 1'b0;
    if (header_beat) begin
      length_error = beat_last && !count_error;
    end else if (joint_beat) begin
      length_error = beat_last != final_beat;
    end
  end

  // a beat takes one step, or two when both of its words are written
  assign step_done = beat_valid && (!joint_beat || write_ready);
  assign beat_done = step_done && (!two_steps || word_select);
  assign frame_end = beat_done && beat_last;

  // write port
  assign write_valid = beat_valid && joint_beat;
  assign write_bank = !transform_beat;
  assign write_buffer = fill_buffer;
  assign write_value = (word_select || tau_beat) ? beat_data[55:32] : beat_data[23:0];
  assign write_data = {{8{write_value[23]}}, write_value};

  always_comb begin
    if (tau_beat) begin
      write_address = {TAU_PAGE, joint_index};
    end else if (transform_beat) begin
      write_address = transform_address;
    end else begin
      write_address = inertia_address;
    end
  end

  // parse state
  always_comb begin
    parse_state_next = parse_state;
    if (beat_done) begin
      if (beat_last) begin
        parse_state_next = EXPECT_HEADER;
      end else if (header_beat && count_error) begin
        parse_state_next = DISCARD;
      end else if (header_beat) begin
        parse_state_next = EXPECT_JOINT;
      end else if (final_beat) begin
        parse_state_next = DISCARD;
      end
    end
  end

  // buffer hand-over
  always_comb begin
    input_full_next = (input_full & ~input_release) | ({1'b0, frame_end} << fill_buffer);
    fill_buffer_next = fill_buffer ^ frame_end;
  end

  // the ready flop cannot see whether a beat arrives at the edge that it enables,
  // so it drops for a cycle after every high cycle and rises again only when the
  // beat register is free by the next edge
  always_comb begin
    model_ready_next = 1'b0;
    if (!model_ready && (!beat_valid || beat_done)) begin
      if (parse_state_next != EXPECT_HEADER) begin
        model_ready_next = 1'b1;
      end else begin
        model_ready_next = accept && !input_full_next[fill_buffer_next];
      end
    end
  end

  // port registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      model_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      model_ready <= model_ready_next;
      if (model_ready) begin
        beat_valid <= model_valid;
        beat_last <= model_last;
      end else if (beat_done) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (model_ready) begin
      beat_data <= model_data;
    end
  end

  // frame position
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parse_state <= EXPECT_HEADER;
      joint_index <= 4'd0;
      beat_index <= 4'd0;
      last_joint <= 4'd0;
      word_select <= 1'b0;
      transform_address <= 8'd0;
      inertia_address <= 8'd0;
      fill_buffer <= 1'b0;
      input_full <= 2'b00;
    end else begin
      parse_state <= parse_state_next;
      fill_buffer <= fill_buffer_next;
      input_full <= input_full_next;

      if (step_done) begin
        word_select <= two_steps && !word_select;
      end

      if (header_beat && beat_done) begin
        joint_index <= 4'd0;
        beat_index <= 4'd0;
        last_joint <= header_count[3:0] - 4'd1;
        transform_address <= 8'd0;
        inertia_address <= 8'd0;
      end

      if (joint_beat && beat_done) begin
        if (beat_index == LAST_BEAT) begin
          beat_index <= 4'd0;
          joint_index <= joint_index + 4'd1;
        end else begin
          beat_index <= beat_index + 4'd1;
        end
      end

      if (step_done && transform_beat) begin
        transform_address <= transform_address + 8'd1;
      end

      if (step_done && two_steps && !transform_beat) begin
        inertia_address <= inertia_address + 8'd1;
      end
    end
  end

  // per-buffer frame description
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_description
    logic selected;

    assign selected = fill_buffer == 1'(buffer);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        input_joints[buffer] <= '0;
        input_parents[buffer] <= '0;
        input_errors[buffer] <= '0;
        input_tags[buffer] <= '0;
      end else begin
        if (selected && header_beat && beat_done) begin
          input_joints[buffer] <= header_count;
          input_tags[buffer] <= beat_data[31:16];
          input_errors[buffer][ERROR_COUNT] <= count_error;
          input_errors[buffer][ERROR_PARENT] <= 1'b0;
          input_errors[buffer][ERROR_LENGTH] <= length_error;
        end

        if (selected && tau_beat && beat_done) begin
          input_parents[buffer][joint_index] <= parent[3:0];
        end

        if (selected && tau_beat && beat_done && parent_error) begin
          input_errors[buffer][ERROR_PARENT] <= 1'b1;
        end

        if (selected && joint_beat && beat_done && length_error) begin
          input_errors[buffer][ERROR_LENGTH] <= 1'b1;
        end
      end
    end
  end

  assign busy = beat_valid || parse_state != EXPECT_HEADER;

endmodule
