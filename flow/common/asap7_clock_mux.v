// Clock multiplexer cells for synthesis

// Synthesis reads this module in place of the behavioural multiplexer in
// rtl/lib. Each clock then reaches the output through one input of one
// AND-OR cell, so that the early and late delays of a clock take the same
// arc, and the tree builder sees one pin of each clock.
module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  INVx2_ASAP7_75t_L u_select_cell (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
