// Engine memory BIST check

`timescale 1ps/1ps

module bist_engine_tb;

  import jpe_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int BIST_CYCLES_MAX = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [MACROS_PER_ENGINE-1:0] bist_fail;
  logic in_credit;
  logic [63:0] res_data;
  logic [2:0] res_column;
  logic res_null;
  logic res_last;
  logic res_valid;
  logic [3:0] scan_out;

  int credits = 0;
  int cycles = 0;

  jpe_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data('0),
    .in_bytes('0),
    .in_valid(1'b0),
    .in_last(1'b0),
    .in_prog(1'b0),
    .in_prog_addr('0),
    .in_credit(in_credit),
    .res_data(res_data),
    .res_column(res_column),
    .res_null(res_null),
    .res_last(res_last),
    .res_valid(res_valid),
    .res_credit(1'b0),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  always #357 clk = ~clk;

  // Count the buffer credits that the engine announces
  always @(negedge clk) begin
    if (rst_n && in_credit === 1'b1) begin
      credits++;
    end
  end

  initial begin
    string failing;

    $display("bist_engine: zero-delay simulation, so timing rests on the sign-off timing checks");
    $display("bist_engine: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);
    $display("bist_engine: %0d credits after reset, bist_done %b", credits, bist_done);
    if (bist_done !== 1'b0) begin
      $fatal(1, "bist_engine: bist_done is %b before any start", bist_done);
    end

    // Start BIST with a one-cycle pulse
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    credits = 0;
    $display("bist_engine: BIST started at %0t ps", $time);
    while (bist_done !== 1'b1 && cycles < BIST_CYCLES_MAX) begin
      @(negedge clk);
      cycles++;
      if (cycles % 1000 == 0) begin
        $display("bist_engine: %0d cycles, bist_done %b", cycles, bist_done);
      end
    end
    repeat (20) @(negedge clk);

    $display("FIGURE bist_engine_cycles %0d", cycles);
    $display("bist_engine: run time %0d clk cycles", cycles);
    $display("bist_engine: bist_done %b, bist_fail %b (macro 8 to 0), %0d credits after BIST", bist_done, bist_fail, credits);
    failing = "";
    for (int macro = 0; macro < MACROS_PER_ENGINE; macro++) begin
      if (bist_fail[macro] !== 1'b0) begin
        failing = $sformatf("%s %0d", failing, macro);
      end
    end
    $display("bist_engine: failing macros%s", failing == "" ? " none" : failing);
    if (bist_done !== 1'b1) begin
      $display("bist_engine: FAIL, no bist_done after %0d cycles", cycles);
      $fatal(1, "bist_engine failed");
    end
    if (failing != "") begin
      $display("bist_engine: FAIL, fail flags set (bits 0 to 7 window lanes, 8 program)");
      $fatal(1, "bist_engine failed");
    end
    $display("bist_engine: PASS");
    $finish;
  end

endmodule
