// faulty telemetry pipe for scripts/xcheck_sim.py: the valid stages lost their reset and hold while idle, so tlm_out_valid is unknown after reset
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

  always_ff @(posedge clk) begin
    if (in_valid || west_valid) begin
      west_valid <= in_valid;
    end
    out_valid <= west_valid;
    west_data <= in_data;
    out_data <= west_data;
  end

endmodule
