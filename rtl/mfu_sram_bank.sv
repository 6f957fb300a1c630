module mfu_sram_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        reading;
  logic        read_clk;
  logic [31:0] macro_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(!select),
    .web0(!write),
    .wmask0(4'hF),
    .addr0(address),
    .din0(write_data),
    .dout0(macro_data),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(8'h00),
    .dout1()
  );

  // read latched by the macro in this cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
    end else begin
      reading <= select && !write;
    end
  end

  // read-data register, loaded only at the end of a read cycle
  mfu_clock_gate u_read_gate (
    .clk(clk),
    .enable(reading),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
