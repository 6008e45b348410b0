// Bit synchronizer

module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // Two stages per bit, no reset
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
