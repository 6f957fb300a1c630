module mfu_pivot_reciprocal (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [23:0] pivot,
  output logic        done,
  output logic [31:0] word,
  output logic        not_positive
);

  localparam int INDEX_BITS = 7;
  localparam int SEEDS = 1 << INDEX_BITS;

  // seed near 2^33 / divisor, taken at the reciprocal midpoint of each interval
  function automatic logic [10:0] seed_of(int index);
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] numerator;
    logic [63:0] denominator;
    low = (64'd1 << 22) + (64'(index) << (22 - INDEX_BITS));
    high = low + (64'd1 << (22 - INDEX_BITS));
    numerator = (64'd1 << 33) * (low + high);
    denominator = 64'd2 * low * high;
    return 11'((numerator + denominator / 64'd2) / denominator);
  endfunction

  logic [10:0] seeds [SEEDS];

  for (genvar index = 0; index < SEEDS; index++) begin : gen_seed
    localparam logic [10:0] SEED = seed_of(index);
    assign seeds[index] = SEED;
  end

  logic [22:0]        shifted_16;
  logic [22:0]        shifted_8;
  logic [22:0]        shifted_4;
  logic [22:0]        shifted_2;
  logic [22:0]        normalized_in;
  logic [4:0]         shift_in;
  logic               not_positive_in;

  logic [8:0]         step;
  logic [22:0]        divisor;
  logic [4:0]         position;
  logic [10:0]        seed;
  logic               pivot_not_positive;
  logic signed [11:0] factor;
  logic [29:0]        product;
  logic [29:0]        remainder;
  logic signed [15:0] digit;
  logic [22:0]        quotient;
  logic [10:0]        remainder_top;
  logic [24:0]        excess;
  logic [22:0]        quotient_up;
  logic [22:0]        quotient_down;

  logic signed [35:0] divisor_product;
  logic [29:0]        remainder_base;
  logic [29:0]        shifted_remainder;
  logic [10:0]        top_difference;
  logic signed [12:0] estimate_factor;
  logic signed [24:0] estimate_product;
  logic signed [15:0] first_digit;
  logic [6:0]         second_digit;
  logic [24:0]        final_remainder;
  logic [24:0]        excess_remainder;
  logic [22:0]        corrected;

  // normalize by stages
  assign shifted_16 = (pivot[22:7] == 16'd0) ? {pivot[6:0], 16'd0} : pivot[22:0];
  assign shifted_8 = (shifted_16[22:15] == 8'd0) ? {shifted_16[14:0], 8'd0} : shifted_16;
  assign shifted_4 = (shifted_8[22:19] == 4'd0) ? {shifted_8[18:0], 4'd0} : shifted_8;
  assign shifted_2 = (shifted_4[22:21] == 2'd0) ? {shifted_4[20:0], 2'd0} : shifted_4;
  assign normalized_in = (shifted_2[22] == 1'b0) ? {shifted_2[21:0], 1'b0} : shifted_2;

  assign shift_in[4] = (pivot[22:7] == 16'd0);
  assign shift_in[3] = (shifted_16[22:15] == 8'd0);
  assign shift_in[2] = (shifted_8[22:19] == 4'd0);
  assign shift_in[1] = (shifted_4[22:21] == 2'd0);
  assign shift_in[0] = (shifted_2[22] == 1'b0);

  assign not_positive_in = pivot[23] || (pivot[22:0] == 23'd0);

  // divisor times factor; the remainder is kept modulo 2^30, which holds every exact value needed
  assign divisor_product = $signed({1'b0, divisor}) * factor;

  always_comb begin
    remainder_base = 30'd0;
    if (step[4]) begin
      remainder_base = remainder << 3;
    end else if (step[5]) begin
      remainder_base = remainder << 8;
    end
  end

  // digit estimates; the first reads the one's complement of the product, the second the top
  // bits of the two operands of the remainder subtraction, and the correction absorbs both errors
  assign shifted_remainder = remainder << 8;
  assign top_difference = shifted_remainder[29:19] - product[29:19];
  assign estimate_factor = step[2] ? $signed(~product[26:14]) : $signed({2'd0, remainder_top});
  assign estimate_product = estimate_factor * $signed({1'b0, seed});
  assign first_digit = estimate_product[23:8];
  assign second_digit = estimate_product[20:14];

  // last-bit correction; the final remainder lies within (-divisor, 2 divisor), so 25 bits hold it
  assign final_remainder = remainder[24:0] - product[24:0];
  assign excess_remainder = excess - product[24:0];

  always_comb begin
    corrected = quotient;
    if (final_remainder[24]) begin
      corrected = quotient_down;
    end else if (!excess_remainder[24]) begin
      corrected = quotient_up;
    end
  end

  // sequence, one step per cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= 9'd0;
      done <= 1'b0;
      word <= 32'd0;
      not_positive <= 1'b0;
    end else begin
      done <= step[8];
      if (start) begin
        step <= 9'd2;
      end else begin
        step <= {step[7:0], 1'b0};
      end
      if (step[8]) begin
        not_positive <= pivot_not_positive;
        if (pivot_not_positive) begin
          word <= {3'd0, 5'd4, 24'd0};
        end else begin
          word <= {3'd0, position, 1'b0, corrected};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= normalized_in;
      position <= 5'd22 - shift_in;
      seed <= seeds[normalized_in[21:15]];
      factor <= $signed({1'b0, seeds[normalized_in[21:15]]});
    end

    if (start) begin
      pivot_not_positive <= not_positive_in;
    end

    if (step[1] || step[3] || step[4] || step[7]) begin
      product <= divisor_product[29:0];
    end

    if (step[2] || step[4] || step[5]) begin
      remainder <= remainder_base - product;
    end

    if (step[2]) begin
      digit <= first_digit;
      factor <= 12'($signed(first_digit[15:8]));
    end

    if (step[3]) begin
      factor <= $signed({4'd0, digit[7:0]});
      quotient <= {1'b0, seed, 11'd0} + 23'(digit);
    end

    if (step[5]) begin
      remainder_top <= top_difference;
    end

    if (step[6]) begin
      factor <= $signed({5'd0, second_digit});
      excess <= remainder[24:0] - {2'd0, divisor};
    end

    if (step[7]) begin
      quotient <= quotient + 23'(factor);
      quotient_up <= quotient + 23'(factor) + 23'd1;
      quotient_down <= quotient + 23'(factor) - 23'd1;
    end
  end

endmodule
