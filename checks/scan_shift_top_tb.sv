// Top scan shift check

`timescale 1ps/1ps

module scan_shift_top_tb;

  import jpe_pkg::*;

  localparam string BENCH = "scan_shift_top";
  localparam int CHAINS = 4 * NUM_ENGINES;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold the functional clocks low and the TAP in reset
  jpe_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b1),
    .hclk(1'b0),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr('0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(),
    .hrdata(),
    .hresp(),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .scan_clk(shift_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "scan_probes.svh"
  `include "scan_shift_check.svh"

endmodule
