// Output row packing

module row_pack
  import jpe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reset_early_n,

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

  logic phase;

  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic [NUM_COLUMNS-1:0] beat_user;
  logic                   beat_last;
  logic                   beat_move;
  logic                   beat_open;
  logic                   beat_load;

  logic                   skid_valid;
  logic [BEAT_BITS-1:0]   skid_data;
  logic [NUM_COLUMNS-1:0] skid_user;
  logic                   skid_last;

  logic main_free;

  // Split the row into two beats
  assign beat_move = beat_valid && !skid_valid;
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

  // Hold the output while stalled
  assign main_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_early_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (main_free) begin
      m_axis_tvalid <= skid_valid || beat_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (main_free) begin
      skid_valid <= 1'b0;
    end else if (beat_move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (main_free && skid_valid) begin
      m_axis_tlast <= skid_last;
    end else if (main_free && beat_move) begin
      m_axis_tlast <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tuser <= skid_user;
    end else if (main_free && beat_move) begin
      m_axis_tdata <= beat_data;
      m_axis_tuser <= beat_user;
    end
  end

  // Copy every moving beat into the skid register, so that its enable
  // does not wait for the late tready
  always_ff @(posedge clk) begin
    if (beat_move) begin
      skid_data <= beat_data;
      skid_user <= beat_user;
      skid_last <= beat_last;
    end
  end

  // Count a row when its second beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sent <= 1'b0;
    end else begin
      row_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
