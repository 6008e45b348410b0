// Path table

module path_table
  import jpe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     kind_clear,

  input  logic                                     write_enable,
  input  logic [PROG_ADDR_BITS-1:0]                write_address,
  input  logic [1:0]                               write_kind,

  output logic                                     ready,
  output logic [3:0]                               path_count,
  output logic [MAX_PATHS-1:0][PROG_ADDR_BITS-1:0] path_leaf
);

  logic [PROG_WORDS-1:0] leaf_steps;
  logic [PROG_WORDS-1:0] descend_steps;
  logic                  busy;
  logic [1:0]            phase;
  logic [PROG_WORDS-1:0] ahead;
  logic [PROG_WORDS-1:0] stops;
  logic [PROG_WORDS-1:0] stop_below;
  logic                  stop_seen;
  logic [PROG_WORDS-1:0] first_stop;
  logic [PROG_WORDS-1:0] passed;
  logic                  stop_is_leaf;
  logic [5:0]            stop_step;

  // Track the step kinds as words are written.
  // The core reset leaves them alone, because the program memory keeps its
  // steps over it and a reload may rewrite only some of them. BIST, which
  // overwrites the memory, clears them.
  always_ff @(posedge clk) begin
    if (kind_clear) begin
      leaf_steps <= '0;
      descend_steps <= '0;
    end else if (write_enable) begin
      leaf_steps[write_address] <= write_kind == STEP_LEAF;
      descend_steps[write_address] <= write_kind == STEP_DESCEND;
    end
  end

  // Find the first step ahead that is not DESCEND
  always_ff @(posedge clk) begin
    stops <= ahead & ~descend_steps;
  end

  // Mark the steps above the first stop. A prefix OR in place of a
  // subtraction keeps unknown kinds above the stop from reaching it.
  always_comb begin
    stop_seen = 1'b0;
    for (int step = 0; step < PROG_WORDS; step++) begin
      stop_below[step] = stop_seen;
      stop_seen = stop_seen | stops[step];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      first_stop <= stops & ~stop_below;
      passed <= ~stop_below;
    end
  end

  assign stop_is_leaf = |(first_stop & leaf_steps);

  always_comb begin
    stop_step = '0;
    for (int step = 0; step < PROG_WORDS; step++) begin
      if (first_stop[step]) begin
        stop_step = stop_step | 6'(step);
      end
    end
  end

  // Rebuild the table one path every three cycles after every write and after every reset
  // The stops settle, the first one is found, then the path is taken. A path that reaches step 63
  // without a LEAF finds no stop and is dropped. The reset starts a rebuild from the kinds that it
  // leaves alone, so that a reload writing no step still finds the paths of the steps kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      phase <= '0;
      ahead <= '1;
      path_count <= '0;
    end else if (write_enable) begin
      busy <= 1'b1;
      phase <= '0;
      ahead <= '1;
      path_count <= '0;
    end else if (busy && phase != 2'd2) begin
      phase <= phase + 2'd1;
    end else if (busy) begin
      phase <= '0;
      ahead <= ahead & ~passed;
      if (stop_is_leaf) begin
        path_count <= path_count + 4'd1;
      end
      if (!stop_is_leaf || path_count == 4'(MAX_PATHS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && phase == 2'd2 && stop_is_leaf) begin
      path_leaf[path_count[2:0]] <= stop_step;
    end
  end

  assign ready = !busy;

endmodule
