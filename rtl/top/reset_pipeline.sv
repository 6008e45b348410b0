// Core reset pipeline

module reset_pipeline
  import jpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,
  output logic                   core_reset_n,
  output logic [NUM_ENGINES-1:0] engine_reset_n
);

  logic [1:0] stages;

  // Shift the synchronized reset through plain flops, then fan out
  // from one flop per engine and one for the top logic
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_sync};
    core_reset_n <= stages[1];
    engine_reset_n <= {NUM_ENGINES{stages[1]}};
  end

endmodule
