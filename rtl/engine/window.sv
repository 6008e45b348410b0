// Document window

module window
  import jpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic                      read_enable,
  input  logic                      read_buffer,
  input  logic [LANES-1:0][7:0]     read_rows,
  input  logic [1:0]                read_rotate,
  output logic [BEAT_BITS-1:0]      read_data,

  input  logic                      write_enable,
  input  logic                      write_buffer,
  input  logic [7:0]                write_row,
  input  logic [BEAT_BITS-1:0]      write_data,

  input  logic                      bist_sel,
  input  logic [2*LANES-1:0]        bist_ce,
  input  logic [2*LANES-1:0]        bist_we,
  input  logic [7:0]                bist_addr,
  input  logic [63:0]               bist_wdata,
  output logic [2*LANES*64-1:0]     bist_rdata
);

  logic [1:0][BEAT_BITS-1:0] lane_data;
  logic                      access_read;
  logic                      access_buffer;
  logic [1:0]                access_rotate;
  logic [1:0]                compare_rotate;
  logic [BEAT_BITS-1:0]      row;

  // Lane macros of both buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic       lane_write;
      logic       lane_read;
      logic [7:0] lane_address;

      // Steer the write port or the read port to the macro
      assign lane_write = write_enable && write_buffer == 1'(buffer);
      assign lane_read = read_enable && read_buffer == 1'(buffer);
      assign lane_address = lane_write ? write_row : read_rows[lane];

      sram_256x64 u_sram (
        .clk(clk),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .ce(lane_write | lane_read),
        .we(lane_write),
        .addr(lane_address),
        .wdata(write_data[64*lane +: 64]),
        .rdata(lane_data[buffer][64*lane +: 64]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce[LANES*buffer + lane]),
        .bist_we(bist_we[LANES*buffer + lane]),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata)
      );
    end
  end

  assign bist_rdata = {lane_data[1], lane_data[0]};

  // Follow the read through the macro cycle
  always_ff @(posedge clk) begin
    access_read <= read_enable;
    access_buffer <= read_buffer;
    access_rotate <= read_rotate;
    compare_rotate <= access_rotate;
  end

  // Capture the row register
  always_ff @(posedge clk) begin
    if (access_read) begin
      row <= lane_data[access_buffer];
    end
  end

  // Rotate the lanes into byte order
  // Entry k of the read sits in lane (k + rotate) mod 4.
  always_comb begin
    for (int entry = 0; entry < LANES; entry++) begin
      read_data[64*entry +: 64] = row[64*((entry + 32'(compare_rotate)) % LANES) +: 64];
    end
  end

endmodule
