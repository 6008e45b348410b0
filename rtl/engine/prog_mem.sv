// Path program memory

module prog_mem
  import jpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic                      write_enable,
  input  logic [PROG_ADDR_BITS-1:0] write_address,
  input  logic [BEAT_BITS-1:0]      write_data,

  input  logic                      read_enable,
  input  logic [PROG_ADDR_BITS-1:0] read_address,
  output logic [BEAT_BITS-1:0]      read_data,

  input  logic                      bist_sel,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [PROG_ADDR_BITS-1:0] bist_addr,
  input  logic [BEAT_BITS-1:0]      bist_wdata,
  output logic [BEAT_BITS-1:0]      bist_rdata
);

  logic                      macro_ce;
  logic [PROG_ADDR_BITS-1:0] macro_address;

  // Share the single port, writes first
  // Writes come only while the engine is idle, so a walk never loses a read to one.
  assign macro_ce = write_enable | read_enable;
  assign macro_address = write_enable ? write_address : read_address;

  sram_64x256 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(macro_ce),
    .we(write_enable),
    .addr(macro_address),
    .wdata(write_data),
    .rdata(read_data),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = read_data;

endmodule
