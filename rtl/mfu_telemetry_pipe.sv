module mfu_telemetry_pipe (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         west_valid;
  logic [127:0] west_data;

  // valid stages
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      out_valid <= west_valid;
    end
  end

  // data stages, without reset
  always_ff @(posedge clk) begin
    west_data <= in_data;
    out_data <= west_data;
  end

endmodule
