// Test access port

module tap
  import jpe_pkg::*;
#(
  parameter logic [31:0] IDCODE = IDCODE_DEFAULT,
  parameter int STATUS_BITS = MACROS_PER_ENGINE * NUM_ENGINES + 2
) (
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  input  logic [3:0]             version,
  input  logic [STATUS_BITS-1:0] status,
  output logic                   mbist_run
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [IR_BITS-1:0] IR_CAPTURE = 4'b0001;

  tap_state_t state;
  tap_state_t state_next;

  logic [IR_BITS-1:0]     ir_shift;
  logic [IR_BITS-1:0]     instruction;
  logic                   bypass;
  logic [31:0]            idcode_shift;
  logic [STATUS_BITS-1:0] status_shift;

  logic select_idcode;
  logic select_status;
  logic dr_out;

  // Step the controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift the instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_BITS-1:1]};
    end
  end

  // Update the instruction on the falling edge, as 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_MBIST_STATUS;

  // Capture and shift the data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
      idcode_shift <= '0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      if (select_idcode) begin
        idcode_shift <= {version, IDCODE[27:0]};
      end
      if (select_status) begin
        status_shift <= status;
      end
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
      end
    end
  end

  // Register the run request, so that a change of instruction cannot
  // glitch it on its way into the core clock domain
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else begin
      mbist_run <= instruction == IR_MBIST_RUN;
    end
  end

  // Drive tdo on the falling edge while shifting, low otherwise
  always_comb begin
    dr_out = bypass;
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end
    if (select_status) begin
      dr_out = status_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
