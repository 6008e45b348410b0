// Program word crossing

module prog_cdc
  import jpe_pkg::*;
(
  input  logic                      fabric_clk,
  input  logic                      fabric_reset_n,
  input  logic                      transfer_start,
  input  logic [31:0]               transfer_word,
  input  logic [2:0]                transfer_index,
  input  logic [PROG_ADDR_BITS-1:0] transfer_step,
  input  logic                      transfer_commit,
  output logic                      transfer_done,
  output logic                      transfer_refused,

  input  logic                      core_clk,
  input  logic                      core_reset_n,
  output logic                      core_request,
  output logic                      core_commit,
  input  logic                      core_answer,
  input  logic                      core_refuse,
  output logic                      step_valid,
  output logic [BEAT_BITS-1:0]      step_data,
  output logic [PROG_ADDR_BITS-1:0] step_address
);

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_ARM,
    FABRIC_WAIT
  } fabric_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECIDE,
    CORE_ACKNOWLEDGED
  } core_state_t;

  fabric_state_t fabric_state;
  core_state_t   core_state;

  logic [31:0]               hold_word;
  logic [2:0]                hold_index;
  logic [PROG_ADDR_BITS-1:0] hold_step;
  logic                      hold_commit;

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic refuse;
  logic core_accept;

  logic [BEAT_BITS-1:0] staging;

  // Hold the transfer. These registers have no reset, so that a fabric
  // reset cannot change a word that the core is already copying.
  always_ff @(posedge fabric_clk) begin
    if (fabric_state == FABRIC_IDLE && transfer_start) begin
      hold_word <= transfer_word;
      hold_index <= transfer_index;
      hold_step <= transfer_step;
      hold_commit <= transfer_commit;
    end
  end

  // Raise the request a cycle after the hold registers load, and only
  // once the acknowledge of the previous transfer has fallen
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      fabric_state <= FABRIC_IDLE;
      request <= 1'b0;
      transfer_done <= 1'b0;
      transfer_refused <= 1'b0;
    end else begin
      transfer_done <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          if (transfer_start) begin
            fabric_state <= FABRIC_ARM;
          end
        end
        FABRIC_ARM: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            fabric_state <= FABRIC_WAIT;
          end
        end
        default: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            transfer_done <= 1'b1;
            transfer_refused <= refuse;
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // Synchronize the handshake levels
  bit_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  bit_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Answer the request in the core domain. The hold registers and the
  // refuse flag cross as held data, qualified by the synchronized
  // request and acknowledge levels.
  assign core_commit = hold_commit;
  assign core_accept = core_answer && !core_refuse;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
      core_request <= 1'b0;
      acknowledge <= 1'b0;
      refuse <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      core_request <= 1'b0;
      step_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_request <= 1'b1;
            core_state <= CORE_DECIDE;
          end
        end
        CORE_DECIDE: begin
          if (core_answer) begin
            acknowledge <= 1'b1;
            refuse <= core_refuse;
            step_valid <= core_accept && !hold_commit && hold_index == 3'd7;
            core_state <= CORE_ACKNOWLEDGED;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Stage the step word. Each word has its own index compare, because the
  // part-select that Yosys writes for a variable index starts below bit 0,
  // and a two-state build of that netlist reads it as zero.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECIDE && core_accept && !hold_commit) begin
      for (int word = 0; word < 8; word++) begin
        if (hold_index == 3'(word)) begin
          staging[32 * word +: 32] <= hold_word;
        end
      end
      step_address <= hold_step;
    end
  end

  assign step_data = staging;

endmodule
