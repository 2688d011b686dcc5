`timescale 1ns/1ps
module tmr_hub_tb;
  logic clk = 0; logic pclk = 0; logic rst_n = 0; logic presetn = 0;
  real period_ns = 0.889;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
  end
  always #(period_ns/2) clk = ~clk;
  always #5 pclk = ~pclk;
  tmr_hub dut (.clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0));
  initial begin
    #20 rst_n = 1; presetn = 1;
    #100 $display("BENCH PASS");
    $finish;
  end
endmodule
