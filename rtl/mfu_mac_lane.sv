module mfu_mac_lane
  import mfu_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic [STREAMS-1:0]        step_next_valid,
  input  lane_step_t [STREAMS-1:0]  step_next,
  input  lane_step_t [STREAMS-1:0]  step,
  input  logic [STREAMS-1:0][23:0]  a_word,
  input  logic [STREAMS-1:0][23:0]  b_word,
  output logic                      write_request,
  output logic [1:0]                write_stream,
  output logic [8:0]                write_address,
  output logic [23:0]               write_value,
  input  logic                      write_grant,
  output logic                      retire,
  output logic [1:0]                retire_stream,
  output logic                      retire_word,
  output logic                      retire_early,
  output logic                      retire_file,
  output logic [2:0]                retire_slot,
  output logic                      retire_saturated
);

  localparam int ROW_BITS = 44;
  localparam int FIFO_DEPTH = LANE_CREDITS;

  // product columns 4 to 47: sign corrections of the two inverted rows and the rounding
  // constant 152, of which the part below column 4 never carries
  localparam logic [ROW_BITS-1:0] PRODUCT_CONSTANT = (44'd1 << 43) + (44'd1 << 20) + 44'd9;

  typedef struct packed {
    logic [23:0] value;
    logic        saturated;
    logic        word;
    logic        file;
    logic [2:0]  slot;
    logic [8:0]  address;
    logic [1:0]  stream;
  } result_t;

  typedef struct packed {
    logic [4:0] shift;
    logic       word;
    logic       file;
    logic [2:0] slot;
    logic [8:0] address;
    logic [1:0] stream;
  } destination_t;

  function automatic logic [2*ROW_BITS-1:0] compress(input logic [ROW_BITS-1:0] x,
                                                     input logic [ROW_BITS-1:0] y,
                                                     input logic [ROW_BITS-1:0] z);
    logic [ROW_BITS-1:0] sum;
    logic [ROW_BITS-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // carry-lookahead sum, written out so that synthesis does not fall back to a ripple adder
  function automatic logic [47:0] prefix_add(input logic [47:0] x, input logic [47:0] y,
                                             input logic carry_in);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] half_sum;
    half_sum = x ^ y;
    generate_bits = x & y;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 48; distance = distance * 2) begin
      for (int bit_index = 47; bit_index >= distance; bit_index--) begin
        generate_bits[bit_index] = generate_bits[bit_index]
                                   | (propagate_bits[bit_index] & generate_bits[bit_index - distance]);
        propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - distance];
      end
    end
    return half_sum ^ {generate_bits[46:0], carry_in};
  endfunction

  logic                       lane_clk;
  logic                       lane_enable;

  // stream selection
  logic [STREAMS-1:0]         term_hit;
  logic [1:0]                 next_stream;
  logic [2:0]                 next_slot;
  logic                       term_any;
  logic [1:0]                 term_stream;
  lane_step_t                 selected;
  logic                       selected_stage;
  logic [STREAMS-1:0]         base_hit;

  // slot offsets and address bases per stage
  logic [1:0][2:0]            offset;
  logic [1:0][8:0]            base;

  // operand files per stage
  logic [23:0]                files [2][FILE_WORDS];

  // L0
  logic                       valid0;
  logic                       clear0;
  logic                       last0;
  logic                       subtract0;
  logic [23:0]                a0;
  logic [23:0]                b0;
  destination_t               destination0;
  logic [2:0]                 read_slot;
  destination_t               destination_in;

  // L1
  logic [ROW_BITS-1:0]        rows [25];
  logic [ROW_BITS-1:0]        level1 [17];
  logic [ROW_BITS-1:0]        level2 [12];
  logic [ROW_BITS-1:0]        level3 [8];
  logic [ROW_BITS-1:0]        level4 [6];
  logic [ROW_BITS-1:0]        level5 [4];
  logic [ROW_BITS-1:0]        partial1 [4];
  logic                       valid1;
  logic                       clear1;
  logic                       last1;
  logic                       subtract1;
  destination_t               destination1;

  // L2
  logic [ROW_BITS-1:0]        level6 [3];
  logic [ROW_BITS-1:0]        level7 [2];
  logic [ROW_BITS-1:0]        product_sum;
  logic [47:0]                product_wide;
  logic [39:0]                term2;
  logic                       valid2;
  logic                       clear2;
  logic                       last2;
  logic                       subtract2;
  destination_t               destination2;

  // L3
  logic [39:0]                accumulator;
  logic [39:0]                accumulator_base;
  logic [39:0]                addend;
  logic [47:0]                accumulated;
  logic                       done3;
  destination_t               destination3;

  // W1
  logic [40:0]                doubled;
  logic [40:0]                shifted;
  logic [47:0]                incremented;
  logic                       in_range;
  result_t                    result_in;

  // result queue
  result_t                    queue [FIFO_DEPTH];
  logic [1:0]                 head;
  logic [1:0]                 tail;
  logic [2:0]                 queue_count;
  result_t                    head_result;
  logic                       head_valid;
  logic                       head_stage;

  // control fields of the queue head
  typedef struct packed {
    logic       valid;
    logic       word;
    logic       file;
    logic [2:0] slot;
    logic [1:0] stream;
  } head_fields_t;

  head_fields_t               head_fields;
  head_fields_t               head_fields_next;
  logic [1:0]                 next_head;
  logic [2:0]                 remaining;
  result_t                    next_entry;

  // stream whose command names this lane, and its file slot, decoded a cycle ahead from the
  // steps that the fetch loads next
  always_comb begin
    term_hit = '0;
    base_hit = '0;
    for (int s = 0; s < STREAMS; s++) begin
      term_hit[s] = step_next_valid[s] && step_next[s].term && step_next[s].lanes[INDEX];
      base_hit[s] = step_next_valid[s] && !step_next[s].term && step_next[s].lanes[INDEX];
    end
    next_stream = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (term_hit[s]) begin
        next_stream = 2'(s);
      end
    end
    next_slot = step_next[next_stream].b_slot + offset[next_stream == 2'(STREAM_B)];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      term_any <= 1'b0;
      term_stream <= 2'd0;
      read_slot <= 3'd0;
    end else begin
      term_any <= |term_hit;
      term_stream <= next_stream;
      read_slot <= next_slot;
    end
  end

  assign selected = step[term_stream];
  assign selected_stage = term_stream == 2'(STREAM_B);

  // clock of the datapath, running while the lane has work
  assign lane_enable = term_any || valid0 || valid1 || valid2 || done3 || queue_count != 3'd0;

  mfu_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  // bases and slot offsets
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      offset <= '0;
      base <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (base_hit[s]) begin
          if (step_next[s].relative) begin
            offset[s == STREAM_B] <= offset[s == STREAM_B] + step_next[s].write_slot;
          end else begin
            offset[s == STREAM_B] <= step_next[s].write_slot;
            base[s == STREAM_B] <= step_next[s].write_address;
          end
        end
      end
    end
  end

  // L0: operand registers

  always_comb begin
    destination_in.shift = selected.shift;
    destination_in.word = selected.write_word;
    destination_in.file = selected.write_file;
    destination_in.slot = selected.write_slot + offset[selected_stage];
    destination_in.address = selected.write_address;
    if (selected.relative) begin
      destination_in.address = selected.write_address + base[selected_stage];
    end
    destination_in.stream = term_stream;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= term_any;
    end
  end

  always_ff @(posedge lane_clk) begin
    clear0 <= selected.clear;
    last0 <= selected.last;
    subtract0 <= selected.subtract;
    destination0 <= destination_in;
    a0 <= a_word[term_stream];
    if (selected.b_file) begin
      b0 <= files[selected_stage][read_slot];
    end else begin
      b0 <= b_word[term_stream];
    end
  end

  // L1: partial products of the truncated product and the first five compression levels
  always_comb begin
    for (int j = 0; j < 24; j++) begin
      rows[j] = '0;
      for (int i = 0; i < 24; i++) begin
        if (i + j >= 4) begin
          rows[j][i + j - 4] = (a0[i] & b0[j]) ^ ((i == 23) != (j == 23));
        end
      end
    end
    rows[24] = PRODUCT_CONSTANT;
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[16] = rows[24];

    for (int g = 0; g < 5; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[10] = level1[15];
    level2[11] = level1[16];

    for (int g = 0; g < 4; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];

    for (int g = 0; g < 2; g++) begin
      {level5[2 * g + 1], level5[2 * g]} = compress(level4[3 * g], level4[3 * g + 1], level4[3 * g + 2]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge lane_clk) begin
    partial1 <= level5;
    clear1 <= clear0;
    last1 <= last0;
    subtract1 <= subtract0;
    destination1 <= destination0;
  end

  // L2: last compression levels and the carry-propagate add
  always_comb begin
    {level6[1], level6[0]} = compress(partial1[0], partial1[1], partial1[2]);
    level6[2] = partial1[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  assign product_wide = prefix_add({4'd0, level7[0]}, {4'd0, level7[1]}, 1'b0);
  assign product_sum = product_wide[ROW_BITS-1:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge lane_clk) begin
    term2 <= product_sum[ROW_BITS-1:4];
    clear2 <= clear1;
    last2 <= last1;
    subtract2 <= subtract1;
    destination2 <= destination1;
  end

  // L3: accumulate
  assign accumulator_base = clear2 ? 40'd0 : accumulator;
  assign addend = subtract2 ? ~term2 : term2;
  assign accumulated = prefix_add({8'd0, accumulator_base}, {8'd0, addend}, subtract2);

  always_ff @(posedge lane_clk) begin
    if (valid2) begin
      accumulator <= accumulated[39:0];
    end
    if (valid2 && clear2) begin
      destination3 <= destination2;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done3 <= 1'b0;
    end else begin
      done3 <= valid2 && last2;
    end
  end

  // W1: shift, round and saturate; the sum rounded at shift s is (t + 1) / 2 for t = 2 acc / 2^s,
  // which fits 24 bits exactly when t lies in [-2^24 - 1, 2^24 - 2], so the range check runs
  // beside the increment
  assign doubled = {accumulator, 1'b0};
  assign shifted = $signed(doubled) >>> destination3.shift;
  assign incremented = prefix_add({23'd0, shifted[24:0]}, 48'd0, 1'b1);
  assign in_range = $signed(shifted) >= -41'sd16777217 && $signed(shifted) <= 41'sd16777214;

  always_comb begin
    result_in.word = destination3.word;
    result_in.file = destination3.file;
    result_in.slot = destination3.slot;
    result_in.address = destination3.address;
    result_in.stream = destination3.stream;
    if (destination3.shift > 5'(MAX_SHIFT)) begin
      result_in.value = shifted[40] ? 24'h800000 : 24'h7FFFFF;
      result_in.saturated = 1'b1;
    end else if (in_range) begin
      result_in.value = incremented[24:1];
      result_in.saturated = 1'b0;
    end else begin
      result_in.value = shifted[40] ? 24'h800000 : 24'h7FFFFF;
      result_in.saturated = 1'b1;
    end
  end

  // result queue; the lane arbiter never lets more than LANE_CREDITS accumulations in
  always_ff @(posedge lane_clk) begin
    if (done3) begin
      queue[tail] <= result_in;
    end
  end

  assign head_result = queue[head];
  assign head_valid = queue_count != 3'd0;
  assign head_stage = head_result.stream == 2'(STREAM_B);

  // The head's control fields are registered from the queue's next state, so that the
  // write request and the arbiter's credit return start at flops.
  always_comb begin
    next_head = head + {1'b0, retire};
    remaining = queue_count - {2'd0, retire};
    next_entry = remaining == 3'd0 ? result_in : queue[next_head];
    head_fields_next.valid = remaining != 3'd0 || done3;
    head_fields_next.word = next_entry.word;
    head_fields_next.file = next_entry.file;
    head_fields_next.slot = next_entry.slot;
    head_fields_next.stream = next_entry.stream;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_fields <= '0;
    end else begin
      head_fields <= head_fields_next;
    end
  end

  assign write_request = head_fields.valid && head_fields.word;
  assign write_stream = head_fields.stream;
  assign write_address = head_result.address;
  assign write_value = head_result.value;
  assign retire = head_fields.valid && (!head_fields.word || write_grant);
  assign retire_stream = head_fields.stream;
  assign retire_word = head_fields.word;
  // a file-only result retires without a port grant
  assign retire_early = head_fields.valid && !head_fields.word;
  assign retire_file = head_fields.file;
  assign retire_slot = head_fields.slot;
  assign retire_saturated = head_result.saturated;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (head_fields.valid == head_valid);
      if (head_valid) begin
        assert (head_fields.word == head_result.word && head_fields.file == head_result.file
                && head_fields.slot == head_result.slot && head_fields.stream == head_result.stream);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (done3) begin
        tail <= tail + 2'd1;
      end
      if (retire) begin
        head <= head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, done3} - {2'd0, retire};
    end
  end

  // file write at retirement
  always_ff @(posedge lane_clk) begin
    if (retire && head_result.file) begin
      files[head_stage][head_result.slot] <= head_result.value;
    end
  end

endmodule
