// Revision field

// Each bit is a pair of tie cells side by side, one high and one low, of
// which the value picks one. A metal and via change can then move the net
// to the other cell without touching the base layers.
module revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] value
);

  assign value = VALUE;

endmodule
