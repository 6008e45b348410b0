// Result row buffer

module result_buf
  import jpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_value,
  input  logic        wr_null,
  input  logic [2:0]  wr_column,
  input  logic [5:0]  wr_step,
  input  logic        wr_slot,
  input  logic        wr_write,
  input  logic        wr_close,
  input  logic        slot_open,
  output logic        slot_free,
  output logic        open_slot,
  input  logic        res_credit,
  output logic [63:0] res_data,
  output logic [2:0]  res_column,
  output logic        res_null,
  output logic        res_last,
  output logic        res_valid
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSED
  } slot_state_t;

  slot_state_t [1:0] slot_state;
  logic        open_pointer;
  logic        send_pointer;
  logic [1:0]  credits;
  logic        sending;
  logic [2:0]  send_column;
  logic        row_start;
  logic        row_end;

  logic [63:0] column_value [2][NUM_COLUMNS];
  logic [NUM_COLUMNS-1:0] column_null [2];
  logic [5:0]  column_step [2][NUM_COLUMNS];

  assign slot_free = slot_state[open_pointer] == SLOT_FREE;
  assign open_slot = open_pointer;
  assign row_start = !sending && slot_state[send_pointer] == SLOT_CLOSED && credits != 2'd0;
  assign row_end = sending && send_column == 3'(NUM_COLUMNS - 1);

  // Store columns, highest step address wins
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int column = 0; column < NUM_COLUMNS; column++) begin
        if (slot_open && open_pointer == 1'(slot)) begin
          column_null[slot][column] <= 1'b1;
          column_step[slot][column] <= 6'd0;
        end else if (wr_valid && wr_write && wr_slot == 1'(slot) && wr_column == 3'(column)
                     && wr_step >= column_step[slot][column]) begin
          column_value[slot][column] <= wr_value;
          column_null[slot][column] <= wr_null;
          column_step[slot][column] <= wr_step;
        end
      end
    end
  end

  // Track slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      open_pointer <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_open && open_pointer == 1'(slot)) begin
          slot_state[slot] <= SLOT_OPEN;
        end else if (wr_valid && wr_close && wr_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_CLOSED;
        end else if (row_end && send_pointer == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
      if (slot_open) begin
        open_pointer <= !open_pointer;
      end
    end
  end

  // Count row credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd0;
    end else if (res_credit && !row_start) begin
      credits <= credits + 2'd1;
    end else if (!res_credit && row_start) begin
      credits <= credits - 2'd1;
    end
  end

  // Send the row in column order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_column <= 3'd0;
      send_pointer <= 1'b0;
    end else if (row_start) begin
      sending <= 1'b1;
      send_column <= 3'd0;
    end else if (sending) begin
      send_column <= send_column + 3'd1;
      if (row_end) begin
        sending <= 1'b0;
        send_pointer <= !send_pointer;
      end
    end
  end

  // Columns never written stay null with value zero
  always_ff @(posedge clk) begin
    res_data <= column_null[send_pointer][send_column] ? 64'd0 : column_value[send_pointer][send_column];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_column <= 3'd0;
      res_null <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= sending;
      res_column <= send_column;
      res_null <= column_null[send_pointer][send_column];
      res_last <= row_end;
    end
  end

endmodule
