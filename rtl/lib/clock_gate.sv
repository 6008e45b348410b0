// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Place the kit's integrated clock gate by hand. Synthesis builds a
  // latch written in RTL as a separate latch and AND gate, which clock
  // tree synthesis would not treat as one gating cell.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
