// AHB-Lite registers

module ahb_regs
  import jpe_pkg::*;
#(
  parameter logic [31:0] IDCODE = IDCODE_DEFAULT
) (
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic [3:0]                version,
  input  logic                      hsel,
  input  logic [11:0]               haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic [31:0]               hrdata,
  output logic                      hresp,

  output logic                      hold,

  input  logic                      core_prog_valid,
  input  logic                      core_idle,
  input  logic                      core_bist_busy,
  input  logic                      core_bist_done,
  input  logic                      core_load_open,

  output logic                      transfer_start,
  output logic [31:0]               transfer_word,
  output logic [2:0]                transfer_index,
  output logic [PROG_ADDR_BITS-1:0] transfer_step,
  output logic                      transfer_commit,
  input  logic                      transfer_done,
  input  logic                      transfer_refused
);

  typedef enum logic [2:0] {
    RESPONSE_OKAY,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND,
    RESPONSE_CROSS_LOAD,
    RESPONSE_CROSS_WAIT
  } response_state_t;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  response_state_t state;
  response_state_t state_next;

  logic transfer;
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_commit;
  logic select_prog;
  logic access_error;
  logic crossing;
  logic ctrl_write;

  logic [4:0]  status_sync;
  logic [31:0] status_word;
  logic [31:0] read_word;

  // Decode the address phase
  assign transfer = hsel && hready && htrans[1];
  assign select_id = haddr == REG_ID;
  assign select_ctrl = haddr == REG_CTRL;
  assign select_status = haddr == REG_STATUS;
  assign select_commit = haddr == REG_COMMIT;
  assign select_prog = haddr >= REG_PROG_BASE && haddr[1:0] == 2'b00;

  always_comb begin
    access_error = 1'b0;
    if (hsize != SIZE_WORD) begin
      access_error = 1'b1;
    end
    if (!(select_id || select_ctrl || select_status || select_commit || select_prog)) begin
      access_error = 1'b1;
    end
    if (hwrite && (select_id || select_status)) begin
      access_error = 1'b1;
    end
    if (!hwrite && (select_prog || select_commit)) begin
      access_error = 1'b1;
    end
  end

  assign crossing = hwrite && (select_prog || select_commit);

  // Sequence the data phase response
  always_comb begin
    state_next = state;
    case (state)
      RESPONSE_OKAY, RESPONSE_ERROR_SECOND: begin
        state_next = RESPONSE_OKAY;
        if (transfer && access_error) begin
          state_next = RESPONSE_ERROR_FIRST;
        end else if (transfer && crossing) begin
          state_next = RESPONSE_CROSS_LOAD;
        end
      end
      RESPONSE_ERROR_FIRST: begin
        state_next = RESPONSE_ERROR_SECOND;
      end
      RESPONSE_CROSS_LOAD: begin
        state_next = RESPONSE_CROSS_WAIT;
      end
      default: begin
        if (transfer_done && transfer_refused) begin
          state_next = RESPONSE_ERROR_FIRST;
        end else if (transfer_done) begin
          state_next = RESPONSE_OKAY;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= RESPONSE_OKAY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == RESPONSE_OKAY || state_next == RESPONSE_ERROR_SECOND;
      hresp <= state_next == RESPONSE_ERROR_FIRST || state_next == RESPONSE_ERROR_SECOND;
    end
  end

  // Keep the address of every transfer. No transfer is taken while a
  // program word waits, so the address holds until the crossing starts.
  always_ff @(posedge hclk) begin
    if (transfer) begin
      transfer_index <= haddr[4:2];
      transfer_step <= haddr[10:5];
      transfer_commit <= select_commit;
    end
  end

  assign transfer_start = state == RESPONSE_CROSS_LOAD;
  assign transfer_word = hwdata;

  // Write the control register in the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write <= 1'b0;
      hold <= 1'b0;
    end else begin
      ctrl_write <= transfer && select_ctrl && hwrite && !access_error;
      if (ctrl_write) begin
        hold <= hwdata[0];
      end
    end
  end

  // Synchronize the core status, each bit a level of its own
  bit_sync #(
    .WIDTH(5)
  ) u_status_sync (
    .clk(hclk),
    .d({core_load_open, core_bist_done, core_bist_busy, core_idle, core_prog_valid}),
    .q(status_sync)
  );

  assign status_word = {20'd0, 4'(NUM_ENGINES), 3'd0, status_sync};

  // Read in the address phase. A control write still in its data
  // phase is forwarded, so a read right behind it sees the new value.
  always_comb begin
    read_word = '0;
    if (select_id) begin
      read_word = {version, IDCODE[27:0]};
    end
    if (select_ctrl) begin
      read_word = {31'd0, ctrl_write ? hwdata[0] : hold};
    end
    if (select_status) begin
      read_word = status_word;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (transfer && !hwrite) begin
      hrdata <= read_word;
    end
  end

endmodule
