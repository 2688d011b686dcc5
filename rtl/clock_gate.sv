// Root clock gate, the library's integrated gating cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx4_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
