// Top scan shift check

`timescale 1ps/1ps

module scan_shift_top_tb;

  import jpe_pkg::*;

  localparam int CHAINS = 4 * NUM_ENGINES;
  localparam int LENGTH_MAX = 8192;
  localparam int EXTRA_CYCLES = 128;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Each entry holds a chain's length times two plus its output inversion
  logic [31:0] chain_table [CHAINS];
  string table_file;

  // Hold the functional clocks low and the TAP in reset
  jpe_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b1),
    .hclk(1'b0),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr('0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .scan_clk(scan_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] sent [LENGTH_MAX + EXTRA_CYCLES];
  logic [CHAINS-1:0] seen [LENGTH_MAX + EXTRA_CYCLES];

  initial begin
    int longest;
    int cycles;
    int errors;
    int seed;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift_top: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain] < 2) begin
        $fatal(1, "scan_shift_top: no length for chain %0d in %s", chain, table_file);
      end
      longest = (chain_table[chain] >> 1) > longest ? (chain_table[chain] >> 1) : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > LENGTH_MAX + EXTRA_CYCLES) begin
      $fatal(1, "scan_shift_top: chains of %0d flops exceed the bench's %0d", longest, LENGTH_MAX);
    end
    $display("scan_shift_top: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Shift a random pattern at the test clock's 10 ns period
    // The clock starts low and each sample is taken while it is low again,
    // once the lockup latches at the chain ends have opened.
    void'($urandom(seed));
    #5000;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #2500 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
      #2500 seen[cycle] = scan_out;
      if (cycle % 500 == 0) begin
        $display("scan_shift_top: cycle %0d", cycle);
      end
    end

    // Measure each chain as the first known output, then compare the data
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversion;
      int measured;
      int mismatches;
      length = chain_table[chain] >> 1;
      inversion = chain_table[chain] & 1;
      measured = -1;
      for (int cycle = 0; cycle < cycles && measured < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) begin
          measured = cycle + 1;
        end
      end
      mismatches = 0;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length + 1][chain] ^ inversion[0])) begin
          mismatches++;
        end
      end
      if (measured < 0) begin
        $display("scan_shift_top: chain %0d defined %0d flops, inversion %0d, no known output in %0d cycles",
          chain, length, inversion, cycles);
      end else begin
        $display("scan_shift_top: chain %0d defined %0d flops, inversion %0d, measured %0d, %0d of %0d bits wrong",
          chain, length, inversion, measured, mismatches, cycles - length + 1);
      end
      if (measured != length || mismatches > 0) begin
        errors++;
      end
    end

    $display("FIGURE scan_shift_top_chains_wrong %0d", errors);
    if (errors > 0) begin
      $display("scan_shift_top: FAIL, %0d chains differ from their definition", errors);
      $fatal(1, "scan_shift_top failed");
    end
    $display("scan_shift_top: PASS");
    $finish;
  end

endmodule
