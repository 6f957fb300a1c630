module mfu_operand_crossbar
  import mfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_enable,
  input  logic [MACROS-1:0][31:0]        read_data,
  input  logic [STREAMS-1:0]             valid,
  input  logic [STREAMS-1:0][MACROS-1:0] a_select,
  input  logic [STREAMS-1:0][23:0]       a_immediate,
  input  logic [STREAMS-1:0]             a_word,
  input  logic [STREAMS-1:0][MACROS-1:0] b_select,
  input  logic [STREAMS-1:0][23:0]       b_value,
  input  logic [STREAMS-1:0]             b_word,
  input  logic                           debug_valid,
  input  logic [MACROS-1:0]              debug_select,
  output logic [STREAMS-1:0][31:0]       a_out,
  output logic [STREAMS-1:0][23:0]       b_out,
  output logic [31:0]                    debug_out
);

  logic [STREAMS-1:0]       stream_clk;
  logic                     debug_clk;
  logic [STREAMS-1:0][31:0] a_next;
  logic [STREAMS-1:0][23:0] b_next;
  logic [31:0]              debug_next;

  // selection from the eight read-data registers; the selects are one-hot and already hold the
  // buffer bit, so a select is an and-or of depth three
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      a_next[s] = '0;
      b_next[s] = '0;
      for (int m = 0; m < MACROS; m++) begin
        a_next[s] = a_next[s] | (read_data[m] & {32{a_select[s][m]}});
        b_next[s] = b_next[s] | (read_data[m][23:0] & {24{b_select[s][m]}});
      end
      if (!a_word[s]) begin
        a_next[s] = {{8{a_immediate[s][23]}}, a_immediate[s]};
      end
      if (!b_word[s]) begin
        b_next[s] = b_value[s];
      end
    end
    debug_next = '0;
    for (int m = 0; m < MACROS; m++) begin
      debug_next = debug_next | (read_data[m] & {32{debug_select[m]}});
    end
  end

  // crossbar registers, one clock gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    mfu_clock_gate u_gate (
      .clk(clk),
      .enable(valid[s]),
      .test_enable(test_enable),
      .gated_clk(stream_clk[s])
    );

    logic [31:0] a_held;
    logic [23:0] b_held;

    always_ff @(posedge stream_clk[s]) begin
      a_held <= a_next[s];
      b_held <= b_next[s];
    end

    assign a_out[s] = a_held;
    assign b_out[s] = b_held;
  end

  mfu_clock_gate u_debug_gate (
    .clk(clk),
    .enable(debug_valid),
    .test_enable(test_enable),
    .gated_clk(debug_clk)
  );

  always_ff @(posedge debug_clk) begin
    debug_out <= debug_next;
  end

endmodule
