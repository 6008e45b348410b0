// Document dispatch

module dispatch
  import jpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [BEAT_BITS-1:0]      beat_data,
  input  logic [5:0]                beat_bytes,
  input  logic                      beat_last,

  input  logic [NUM_ENGINES-1:0]    engine_credit,
  output logic [NUM_ENGINES-1:0]    credit_returned,
  input  logic                      row_sent,

  input  logic                      hold,
  input  logic                      bist_block,
  input  logic                      bist_start,
  input  logic                      broadcast_busy,
  output logic                      drained,

  input  logic                      prog_request,
  input  logic                      prog_commit,
  output logic                      prog_answer,
  output logic                      prog_refuse,
  input  logic                      step_valid,
  input  logic [BEAT_BITS-1:0]      step_data,
  input  logic [PROG_ADDR_BITS-1:0] step_address,

  output logic                      out_valid,
  output logic                      out_prog,
  output logic [NUM_ENGINES-1:0]    out_engine,
  output logic [BEAT_BITS-1:0]      out_data,
  output logic [5:0]                out_bytes,
  output logic                      out_last,
  output logic [PROG_ADDR_BITS-1:0] out_prog_address,

  output logic                      prog_valid,
  output logic                      load_open,
  output logic                      idle
);

  localparam logic [1:0] CREDITS_FULL = 2'd2;

  logic [NUM_ENGINES-1:0]       credit_at_engine;
  logic                         in_document;
  logic [NUM_ENGINES-1:0]       pointer;
  logic [NUM_ENGINES-1:0][1:0]  credits;
  logic [NUM_ENGINES-1:0]       credit_available;
  logic [NUM_ENGINES-1:0]       credit_full;
  logic [NUM_ENGINES-1:0]       credit_taken;
  logic [7:0]                   rows_pending;

  logic start_allowed;
  logic start;
  logic forward;
  logic take;
  logic idle_now;
  logic accept;
  logic announced;
  logic request_waiting;
  logic decide;

  // Register the returned credits twice.
  // The first stage is placed in the channel beside each engine's in_credit
  // pin, because the engine's output budget leaves only a short wire there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_at_engine <= '0;
      credit_returned <= '0;
    end else begin
      credit_at_engine <= engine_credit;
      credit_returned <= credit_at_engine;
    end
  end

  // Flag engines with credit
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_available[e] = credits[e] != 2'd0;
      credit_full[e] = credits[e] == CREDITS_FULL;
    end
  end

  // Deal whole documents in strict engine order. A program request
  // holds back the start of a document for its cycle, so that the idle
  // check that answers it cannot meet a start.
  assign start_allowed = !in_document && prog_valid && !hold && !bist_block && !prog_request && !request_waiting;
  assign start = start_allowed && beat_valid && |(pointer & credit_available);
  assign forward = in_document && beat_valid;
  assign beat_ready = start || forward;
  assign take = beat_valid && beat_ready;
  assign credit_taken = start ? pointer : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_document <= 1'b0;
      pointer <= NUM_ENGINES'(1);
    end else if (take) begin
      in_document <= !beat_last;
      if (beat_last) begin
        pointer <= {pointer[NUM_ENGINES-2:0], pointer[NUM_ENGINES-1]};
      end
    end
  end

  // Count window credits per engine
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      credits <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        credits[e] <= credits[e] + 2'(credit_returned[e]) - 2'(credit_taken[e]);
      end
    end
  end

  // Count rows not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_pending <= '0;
    end else begin
      rows_pending <= rows_pending + 8'(start) - 8'(row_sent);
    end
  end

  // Drive the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_prog <= 1'b0;
    end else begin
      out_valid <= take || step_valid;
      out_prog <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      out_data <= step_data;
      out_prog_address <= step_address;
    end else if (take) begin
      out_data <= beat_data;
      out_bytes <= beat_bytes;
      out_last <= beat_last;
      out_engine <= pointer;
    end
  end

  // Note when every engine has announced both buffers after a reset or
  // BIST. No document can be dealt before then, since both clear the
  // program, so the credits only rise until they are all full.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      announced <= 1'b0;
    end else if (&credit_full) begin
      announced <= 1'b1;
    end
  end

  // Answer program requests. A request waits until the engines have
  // announced their buffers, unless BIST refuses it at once.
  assign idle_now = !in_document && !out_valid && rows_pending == 8'd0 && &credit_full;
  assign accept = prog_commit ? load_open : idle_now && !bist_block;
  assign decide = (prog_request || request_waiting) && (announced || bist_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      prog_answer <= 1'b0;
      prog_refuse <= 1'b0;
    end else begin
      request_waiting <= (prog_request || request_waiting) && !decide;
      prog_answer <= decide;
      prog_refuse <= decide && !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      prog_valid <= 1'b0;
      load_open <= 1'b0;
    end else if (decide && accept) begin
      prog_valid <= prog_commit;
      load_open <= !prog_commit;
    end
  end

  // Report idle and drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      drained <= 1'b0;
    end else begin
      idle <= idle_now;
      drained <= idle_now && !broadcast_busy && !prog_request && !request_waiting && !prog_answer && !step_valid;
    end
  end

endmodule
