// Scan shift and chain order check

// The including testbench declares BENCH, CHAINS, shift_clk, scan_in and
// scan_out, and includes the probes that checks/chain_probes.tcl writes.

localparam int LENGTH_MAX = 8192;
localparam int EXTRA_CYCLES = 128;
localparam int SNAPSHOTS = 64;
localparam int NAMES_SHOWN = 4;

// Each entry holds a chain's length times two plus its output inversion
logic [31:0] chain_table [CHAINS];

logic [CHAINS-1:0] sent [LENGTH_MAX + EXTRA_CYCLES];
logic [CHAINS-1:0] seen [LENGTH_MAX + EXTRA_CYCLES];

// Element list, in the probes' order
int    probe_chain [PROBES];
int    probe_position [PROBES];
int    probe_polarity [PROBES];
string probe_kind [PROBES];
string probe_name [PROBES];
logic  probe_difference [PROBES];
int    probe_wrong [PROBES];

// Read the chain table and the element list
task automatic read_definition(output int longest);
  string table_file;
  string probe_file;
  int    file;
  int    flops [CHAINS];

  if (!$value$plusargs("chains=%s", table_file)) begin
    $fatal(1, "%s: no +chains=FILE", BENCH);
  end
  if (!$value$plusargs("probes=%s", probe_file)) begin
    $fatal(1, "%s: no +probes=FILE", BENCH);
  end
  $display("%s: chain table %s, elements %s", BENCH, table_file, probe_file);
  $readmemh(table_file, chain_table);

  file = $fopen(probe_file, "r");
  if (file == 0) begin
    $fatal(1, "%s: cannot open %s", BENCH, probe_file);
  end
  for (int chain = 0; chain < CHAINS; chain++) begin
    flops[chain] = 0;
  end
  for (int index = 0; index < PROBES; index++) begin
    int chain;
    int position;
    int polarity;
    string kind;
    string name;
    if ($fscanf(file, "%d %d %s %d %s\n", chain, position, kind, polarity, name) != 5) begin
      $fatal(1, "%s: %s ends at element %0d of %0d", BENCH, probe_file, index, PROBES);
    end
    if (chain < 0 || chain >= CHAINS) begin
      $fatal(1, "%s: element %0d names chain %0d", BENCH, index, chain);
    end
    probe_chain[index] = chain;
    probe_position[index] = position;
    probe_polarity[index] = polarity;
    probe_kind[index] = kind;
    probe_name[index] = name;
    probe_wrong[index] = 0;
    if (kind == "flop") begin
      flops[chain]++;
    end
  end
  $fclose(file);

  // Check that both inputs give every chain the same length
  longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if ($isunknown(chain_table[chain]) || chain_table[chain] < 2) begin
      $fatal(1, "%s: no length for chain %0d in %s", BENCH, chain, table_file);
    end
    if (flops[chain] != int'(chain_table[chain] >> 1)) begin
      $fatal(1, "%s: chain %0d has %0d flops in %s and %0d in %s", BENCH, chain,
        chain_table[chain] >> 1, table_file, flops[chain], probe_file);
    end
    longest = (chain_table[chain] >> 1) > longest ? (chain_table[chain] >> 1) : longest;
  end
  if (longest > LENGTH_MAX) begin
    $fatal(1, "%s: chains of %0d flops exceed the bench's %0d", BENCH, longest, LENGTH_MAX);
  end
endtask

// Compare every element with the bit that its position holds
// After n shift cycles the flop at position p holds the bit shifted in at
// cycle n - p, and a latch the bit of the flop before it. An element of
// unknown polarity takes it from the first snapshot and must keep it.
task automatic check_elements(input int shifts, input bit first);
  for (int index = 0; index < PROBES; index++) begin
    int   source;
    logic expected;
    logic difference;
    source = probe_position[index] == 0 ? shifts - 1 : shifts - probe_position[index];
    expected = sent[source][probe_chain[index]];
    difference = probe[index] ^ expected;
    if ($isunknown(difference)) begin
      probe_wrong[index]++;
    end else if (probe_polarity[index] < 2) begin
      if (difference != probe_polarity[index][0]) begin
        probe_wrong[index]++;
      end
    end else if (first) begin
      probe_difference[index] = difference;
    end else if (difference != probe_difference[index]) begin
      probe_wrong[index]++;
    end
  end
endtask

initial begin
  int longest;
  int cycles;
  int seed;
  int failed [$];
  string failed_list;

  $display("%s: zero-delay simulation with the kit's cell models, so timing rests on the sign-off timing checks", BENCH);
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  read_definition(longest);
  cycles = longest + EXTRA_CYCLES;
  $display("%s: %0d chains, %0d elements, longest %0d flops, shifting %0d cycles", BENCH, CHAINS, PROBES, longest, cycles);

  // Shift a random pattern at the test clock's 10 ns period
  // The clock starts low and each sample is taken while it is low again,
  // once the lockup latches have opened.
  void'($urandom(seed));
  #5000;
  for (int cycle = 0; cycle < cycles; cycle++) begin
    sent[cycle] = CHAINS'($urandom);
    scan_in = sent[cycle];
    #2500 shift_clk = 1'b1;
    #5000 shift_clk = 1'b0;
    #2500 seen[cycle] = scan_out;
    if (cycle + 1 >= longest && cycle + 1 < longest + SNAPSHOTS) begin
      check_elements(cycle + 1, cycle + 1 == longest);
    end
    if (cycle % 500 == 0) begin
      $display("%s: cycle %0d", BENCH, cycle);
    end
  end

  // Measure each chain at scan_out, then report the elements out of place
  for (int chain = 0; chain < CHAINS; chain++) begin
    int length;
    int inversion;
    int measured;
    int mismatches;
    int elements;
    int misplaced;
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
    elements = 0;
    misplaced = 0;
    for (int index = 0; index < PROBES; index++) begin
      if (probe_chain[index] == chain) begin
        elements++;
        if (probe_wrong[index] > 0) begin
          if (misplaced < NAMES_SHOWN) begin
            $display("%s: chain %0d element %0d (%s %s at flop position %0d) wrong in %0d of %0d snapshots",
              BENCH, chain, elements, probe_kind[index], probe_name[index], probe_position[index],
              probe_wrong[index], SNAPSHOTS);
          end
          misplaced++;
        end
      end
    end
    $display("%s: chain %0d defined %0d flops, inversion %0d, measured %0d, %0d of %0d bits wrong, %0d of %0d elements wrong",
      BENCH, chain, length, inversion, measured, mismatches, cycles - length + 1, misplaced, elements);
    if (measured != length || mismatches > 0 || misplaced > 0) begin
      failed.push_back(chain);
    end
  end

  failed_list = failed.size() == 0 ? " none" : "";
  foreach (failed[index]) begin
    failed_list = $sformatf("%s %0d", failed_list, failed[index]);
  end
  $display("%s: failing chains%s", BENCH, failed_list);
  $display("FIGURE %s_chains_wrong %0d", BENCH, failed.size());
  if (failed.size() > 0) begin
    $display("%s: FAIL, %0d chains differ from their definition", BENCH, failed.size());
    $fatal(1, "%s failed", BENCH);
  end
  $display("%s: PASS", BENCH);
  $finish;
end
