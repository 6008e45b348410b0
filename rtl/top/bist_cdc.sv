// Memory BIST control crossing

module bist_cdc
  import jpe_pkg::*;
(
  input  logic                                              tck,
  input  logic                                              run_request,
  output logic [MACROS_PER_ENGINE*NUM_ENGINES+1:0]          status,

  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              drained,
  output logic                                              bist_block,
  output logic                                              bist_start,
  output logic                                              bist_ended,

  input  logic [NUM_ENGINES-1:0]                            engine_done,
  input  logic [NUM_ENGINES-1:0][MACROS_PER_ENGINE-1:0]     engine_fail
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_PENDING,
    BIST_CLEARING,
    BIST_RUNNING
  } bist_state_t;

  bist_state_t state;

  logic run_sync;
  logic run_previous;
  logic run_edge;

  logic [NUM_ENGINES-1:0] done_returned;
  logic                   done;
  logic [NUM_ENGINES-1:0][MACROS_PER_ENGINE-1:0] fail_held;

  logic done_tck;
  logic busy_tck;

  // Take a start only from a rising edge seen after the core reset
  bit_sync u_run_sync (
    .clk(clk),
    .d(run_request),
    .q(run_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run_sync;
    end
  end

  assign run_edge = run_sync && !run_previous;

  // Register the returned done flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_returned <= '0;
    end else begin
      done_returned <= engine_done;
    end
  end

  // Wait for a drained core, start every engine, then wait for all to finish.
  // Clearing waits for the done flags of an earlier run to fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      bist_block <= 1'b0;
      bist_start <= 1'b0;
      bist_ended <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (run_edge) begin
            bist_block <= 1'b1;
            state <= BIST_PENDING;
          end
        end
        BIST_PENDING: begin
          if (drained) begin
            bist_start <= 1'b1;
            done <= 1'b0;
            state <= BIST_CLEARING;
          end
        end
        BIST_CLEARING: begin
          if (done_returned == '0) begin
            state <= BIST_RUNNING;
          end
        end
        default: begin
          if (&done_returned) begin
            bist_block <= 1'b0;
            bist_ended <= 1'b1;
            done <= 1'b1;
            state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the fail flags of the last run. They have no reset, so that they
  // only change while the synchronized done is low.
  always_ff @(posedge clk) begin
    if (state == BIST_RUNNING && &done_returned) begin
      fail_held <= engine_fail;
    end
  end

  // Report status in the test clock domain. The fail flags cross as held data,
  // qualified by the synchronized done level.
  bit_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .d({bist_block, done}),
    .q({busy_tck, done_tck})
  );

  assign status = {done_tck ? fail_held : '0, busy_tck, done_tck};

endmodule
