// Revision cells for synthesis

// Synthesis reads this module in place of the model in rtl/lib. Both tie
// cells of a bit are kept, although one drives nothing, so that the other
// value stays one metal change away.
module revision #(
  parameter [3:0] VALUE = 4'h0
) (
  output wire [3:0] value
);

  wire [3:0] high;
  wire [3:0] low;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_bit
      (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high[index]));
      (* keep *) TIELOx1_ASAP7_75t_L u_low (.L(low[index]));
      assign value[index] = VALUE[index] ? high[index] : low[index];
    end
  endgenerate

endmodule
