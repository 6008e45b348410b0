// Clock gate cell for synthesis

// Synthesis reads this module in place of the latch model in rtl/lib, so
// that every clock gate is one integrated cell that the timer understands.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
