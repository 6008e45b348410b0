// Engine scan shift check

`timescale 1ps/1ps

module scan_shift_engine_tb;

  import jpe_pkg::*;

  localparam string BENCH = "scan_shift_engine";
  localparam int CHAINS = 4;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The test clock reaches the engine on its core clock pin
  jpe_engine dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .in_data('0),
    .in_bytes('0),
    .in_valid(1'b0),
    .in_last(1'b0),
    .in_prog(1'b0),
    .in_prog_addr('0),
    .in_credit(),
    .res_data(),
    .res_column(),
    .res_null(),
    .res_last(),
    .res_valid(),
    .res_credit(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_probes.svh"
  `include "scan_shift_check.svh"

endmodule
