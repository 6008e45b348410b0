// Result collection

module collect
  import jpe_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [NUM_ENGINES-1:0]                        res_valid,
  input  logic [NUM_ENGINES-1:0][63:0]                  res_data,
  input  logic [NUM_ENGINES-1:0][2:0]                   res_column,
  input  logic [NUM_ENGINES-1:0]                        res_null,
  input  logic [NUM_ENGINES-1:0]                        res_last,
  output logic [NUM_ENGINES-1:0]                        res_credit,

  input  logic [NUM_ENGINES-1:0]                        credit_returned,
  input  logic                                          bist_start,

  output logic                                          row_valid,
  output logic [NUM_COLUMNS-1:0][63:0]                  row_data,
  output logic [NUM_COLUMNS-1:0]                        row_nulls,
  input  logic                                          row_taken
);

  logic [NUM_ENGINES-1:0]                        result_valid;
  logic [NUM_ENGINES-1:0][63:0]                  result_data;
  logic [NUM_ENGINES-1:0][2:0]                   result_column;
  logic [NUM_ENGINES-1:0]                        result_null;
  logic [NUM_ENGINES-1:0]                        result_last;

  logic [NUM_ENGINES-1:0][NUM_COLUMNS-1:0][63:0] slot_data;
  logic [NUM_ENGINES-1:0][NUM_COLUMNS-1:0]       slot_nulls;
  logic [NUM_ENGINES-1:0]                        slot_reserved;
  logic [NUM_ENGINES-1:0]                        slot_full;
  logic [NUM_ENGINES-1:0]                        slot_complete;

  logic [NUM_ENGINES-1:0] engine_ready;
  logic [NUM_ENGINES-1:0] credit_pointer;
  logic [NUM_ENGINES-1:0] read_pointer;
  logic                   issue;

  // Register the returned results and zero null columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (res_valid[e]) begin
        result_data[e] <= res_null[e] ? 64'd0 : res_data[e];
        result_column[e] <= res_column[e];
        result_null[e] <= res_null[e];
        result_last[e] <= res_last[e];
      end
    end
  end

  // Fill the row slot of each engine
  assign slot_complete = result_valid & result_last;

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (result_valid[e]) begin
        slot_data[e][result_column[e]] <= result_data[e];
        slot_nulls[e][result_column[e]] <= result_null[e];
      end
    end
  end

  // Mark engines that have announced their windows. An engine gets row
  // credits only after that, because it clears its row credit count
  // until it leaves reset or BIST.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      engine_ready <= '0;
    end else begin
      engine_ready <= engine_ready | credit_returned;
    end
  end

  // Grant row credits in engine order
  // Credits go on while BIST is pending, because every dealt row must leave before it starts.
  assign issue = |(credit_pointer & engine_ready & ~slot_reserved & ~slot_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit <= issue ? credit_pointer : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pointer <= NUM_ENGINES'(1);
      read_pointer <= NUM_ENGINES'(1);
    end else begin
      if (bist_start) begin
        credit_pointer <= read_pointer;
      end else if (issue) begin
        credit_pointer <= {credit_pointer[NUM_ENGINES-2:0], credit_pointer[NUM_ENGINES-1]};
      end
      if (row_taken) begin
        read_pointer <= {read_pointer[NUM_ENGINES-2:0], read_pointer[NUM_ENGINES-1]};
      end
    end
  end

  // Track slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserved <= '0;
      slot_full <= '0;
    end else if (bist_start) begin
      slot_reserved <= '0;
    end else begin
      slot_reserved <= (slot_reserved | (issue ? credit_pointer : '0)) & ~slot_complete;
      slot_full <= (slot_full | slot_complete) & ~(row_taken ? read_pointer : '0);
    end
  end

  // Select the next row in order
  always_comb begin
    row_valid = |(read_pointer & slot_full);
    row_data = '0;
    row_nulls = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      row_data = row_data | (read_pointer[e] ? slot_data[e] : '0);
      row_nulls = row_nulls | (read_pointer[e] ? slot_nulls[e] : '0);
    end
  end

endmodule
