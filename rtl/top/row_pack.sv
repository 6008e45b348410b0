// Output row packing

module row_pack
  import jpe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_reset_n,

  input  logic                                  row_valid,
  input  logic [NUM_COLUMNS-1:0][63:0]          row_data,
  input  logic [NUM_COLUMNS-1:0]                row_nulls,
  output logic                                  row_taken,

  output logic [BEAT_BITS-1:0]                  m_axis_tdata,
  output logic [NUM_COLUMNS-1:0]                m_axis_tuser,
  output logic                                  m_axis_tlast,
  output logic                                  m_axis_tvalid,
  input  logic                                  m_axis_tready,

  output logic                                  row_sent
);

  localparam int HALF = NUM_COLUMNS / 2;

  // Copies of the read pointer, each selecting a slice of the output
  // multiplexer, so that no copy drives more than about 40 selects
  localparam int SELECT_COPIES = 8;
  localparam int ENTRY_BITS = BEAT_BITS + NUM_COLUMNS + 1;
  localparam int SLICE_BITS = (ENTRY_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  logic phase;

  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic [NUM_COLUMNS-1:0] beat_user;
  logic                   beat_last;
  logic                   beat_move;
  logic                   beat_open;
  logic                   beat_load;

  // Two-entry output skid buffer.
  // Beats are written into the entry under the write pointer and read out
  // of the entry under the read pointer through a multiplexer behind the
  // registers. m_axis_tready moves only the read pointer and the two valid
  // bits, so it reaches a few registers instead of the whole output beat,
  // and an entry is written only while it is empty, which the registers
  // alone decide.
  logic [1:0]                    entry_valid;
  logic [1:0][ENTRY_BITS-2:0]    entry_body;
  logic [1:0][ENTRY_BITS-1:0]    entry;
  logic [1:0]                    entry_last;
  logic                          write_pointer;
  logic                          read_pointer;
  logic [SELECT_COPIES-1:0]      read_select;
  logic                          full;
  logic                          head_valid;
  logic                          pop;
  logic [ENTRY_BITS-1:0]         head;

  // Split the row into two beats
  assign full = entry_valid[write_pointer];
  assign beat_move = beat_valid && !full;
  assign beat_open = !beat_valid || beat_move;
  assign beat_load = row_valid && beat_open;
  assign row_taken = beat_load && phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (beat_load) begin
        phase <= !phase;
      end
      if (beat_open) begin
        beat_valid <= row_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= phase ? row_data[NUM_COLUMNS-1:HALF] : row_data[HALF-1:0];
      beat_user <= row_nulls;
      beat_last <= phase;
    end
  end

  // Write a moving beat into the empty entry under the write pointer.
  // The last flags are reset, so that m_axis_tlast is known from reset on.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (beat_move && write_pointer == index[0]) begin
        entry_body[index] <= {beat_user, beat_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (beat_move && write_pointer == index[0]) begin
          entry_last[index] <= beat_last;
        end
      end
    end
  end

  // Read the entry under the read pointer.
  // The port's own reset synchronizer gates only the pin, as in the
  // receiver, so that valid falls as soon as a core reset is asserted. A beat popped
  // while the port shows 0 is lost with the rest of the core's state.
  assign head_valid = entry_valid[read_pointer];
  assign m_axis_tvalid = head_valid && port_reset_n;
  assign pop = head_valid && m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_select <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (beat_move && write_pointer == index[0]) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && read_pointer == index[0]) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (beat_move) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        read_select <= ~read_select;
      end
    end
  end

  // Output multiplexer, each slice on its own copy of the read pointer
  assign entry[0] = {entry_last[0], entry_body[0]};
  assign entry[1] = {entry_last[1], entry_body[1]};

  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
      head[bit_index] = read_select[bit_index / SLICE_BITS] ? entry[1][bit_index] : entry[0][bit_index];
    end
  end

  assign {m_axis_tlast, m_axis_tuser, m_axis_tdata} = head;

  // Count a row when its second beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sent <= 1'b0;
    end else begin
      row_sent <= pop && m_axis_tlast;
    end
  end

endmodule
