// A column bank on the withdrawn 512x32 macro. The kit set-up writes no view of
// it, so synthesis must stop on this instance.
module withdrawn_macro (
  input  wire        clk,
  input  wire        select,
  input  wire        write,
  input  wire [8:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~select),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(address),
    .din0(write_data),
    .dout0(read_data),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1()
  );

endmodule
