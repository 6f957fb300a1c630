`timescale 1ns/1ps
module xcheck_tb;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tlm_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic tlm_rst_n = 1'b1;

  logic        model_valid = 1'b0;
  logic        model_last = 1'b0;
  logic [63:0] model_data = '0;
  logic        result_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        tlm_in_valid = 1'b0;
  logic [127:0] tlm_in_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;

  wire        model_ready;
  wire        result_valid;
  wire        result_last;
  wire [31:0] result_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        tlm_out_valid;
  wire [127:0] tlm_out_data;
  wire [9:0]  scan_out;

  mfu dut (.*);

  // clocks with unrelated phases
  initial begin
    #3.1;
    forever #6.25 core_clk = ~core_clk;
  end
  initial begin
    #7.7;
    forever #12.5 apb_pclk = ~apb_pclk;
  end
  initial begin
    #1.3;
    forever #8.0 tlm_clk = ~tlm_clk;
  end

  // checks are armed once each reset has been low for its minimum time
  logic core_armed = 1'b0;
  logic apb_armed = 1'b0;
  logic tlm_armed = 1'b0;
  int checks = 0;
  int unknowns = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("XCHECK unknown %s = %0b at %0t", name, value, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(model_ready)) report_unknown("model_ready", model_ready);
      if ($isunknown(result_valid)) report_unknown("result_valid", result_valid);
      if ($isunknown(result_last)) report_unknown("result_last", result_last);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_armed) begin
      checks++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  always @(negedge tlm_clk) begin
    if (tlm_armed) begin
      checks++;
      if ($isunknown(tlm_out_valid)) report_unknown("tlm_out_valid", tlm_out_valid);
    end
  end

  // apb access, given up after 400 cycles
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic model_beat(input logic [63:0] data, input logic last);
    model_valid <= 1'b1;
    model_data <= data;
    model_last <= last;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge core_clk);
      if (model_ready === 1'b1) begin
        break;
      end
    end
    model_valid <= 1'b0;
    model_last <= 1'b0;
  endtask

  // one joint about its own axis, unit mass
  task automatic model_frame();
    logic [31:0] one;
    one = 32'h0040_0000;
    model_beat({32'd0, 32'h0001_0001}, 1'b0);
    model_beat({32'h0000_4000, 32'd0}, 1'b0);
    model_beat({32'd0, one}, 1'b0);
    model_beat({32'd0, 32'd0}, 1'b0);
    model_beat({32'd0, one}, 1'b0);
    model_beat({32'd0, 32'd0}, 1'b0);
    model_beat({32'd0, one}, 1'b0);
    model_beat({32'd0, 32'd0}, 1'b0);
    model_beat({32'd0, 32'h0000_4000}, 1'b0);
    model_beat({32'd0, 32'd0}, 1'b0);
    model_beat({32'h0000_4000, 32'h0000_4000}, 1'b0);
    model_beat({32'h0000_0000, 32'h0000_4000}, 1'b0);
    model_beat({32'd0, 32'd0}, 1'b1);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // every reset asserted at once, each held for its minimum time
    #1;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    tlm_rst_n = 1'b0;
    fork
      begin
        #50;
        tlm_armed = 1'b1;
        tlm_rst_n = 1'b1;
      end
      begin
        #100;
        core_armed = 1'b1;
        apb_armed = 1'b1;
      end
    join

    // release, then traffic
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) @(posedge core_clk);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'h004, 32'd1);
    apb_access(1'b0, 12'h010, '0);
    fork
      model_frame();
      repeat (40) begin
        @(posedge tlm_clk);
        tlm_in_valid <= ~tlm_in_valid;
        tlm_in_data <= {4{$urandom}};
      end
    join
    for (int cycle = 0; cycle < 5000 && result_last !== 1'b1; cycle++) begin
      @(posedge core_clk);
    end
    if (result_last === 1'b1) begin
      $display("XCHECK result frame seen");
    end else begin
      $display("XCHECK result frame not seen within 5000 cycles");
    end

    // core reset alone, with a core-bound access pending
    fork
      apb_access(1'b0, 12'h014, '0);
      begin
        repeat (3) @(posedge apb_pclk);
        #1.9;
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
      end
    join
    repeat (10) @(posedge apb_pclk);

    // apb reset alone
    #4.4;
    apb_presetn = 1'b0;
    #100;
    apb_presetn = 1'b1;
    repeat (10) @(posedge apb_pclk);
    apb_access(1'b0, 12'h008, '0);

    // telemetry reset alone, in mid traffic
    fork
      repeat (20) begin
        @(posedge tlm_clk);
        tlm_in_valid <= 1'b1;
        tlm_in_data <= {4{$urandom}};
      end
      begin
        repeat (5) @(posedge tlm_clk);
        #2.3;
        tlm_rst_n = 1'b0;
        #50;
        tlm_rst_n = 1'b1;
      end
    join
    tlm_in_valid <= 1'b0;

    repeat (40) @(posedge apb_pclk);
    if (unknowns == 0 && checks > 0) begin
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", checks);
    end else begin
      $display("XCHECK FAIL: %0d unknown of %0d samples", unknowns, checks);
    end
    $finish;
  end

endmodule
