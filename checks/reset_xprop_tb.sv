// Reset X-propagation check

`timescale 1ps/1ps

module reset_xprop_tb;

  import jpe_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 200;
  localparam logic [31:0] STATUS_ADDRESS = {20'h0, REG_STATUS};
  localparam logic [31:0] ID_ADDRESS = {20'h0, REG_ID};

  // The version field comes from the revision cells, release 1.3's 4'h2
  localparam logic [31:0] ID_EXPECTED = {4'h2, IDCODE_DEFAULT[27:0]};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic trst_n;

  logic [BEAT_BITS-1:0]     s_axis_tdata = '0;
  logic [BEAT_BYTES-1:0]    s_axis_tkeep = '0;
  logic                     s_axis_tlast = 1'b0;
  logic                     s_axis_tvalid = 1'b0;
  logic                     s_axis_tready;
  logic [BEAT_BITS-1:0]     m_axis_tdata;
  logic [NUM_COLUMNS-1:0]   m_axis_tuser;
  logic                     m_axis_tlast;
  logic                     m_axis_tvalid;
  logic                     m_axis_tready = 1'b1;
  logic                     hsel = 1'b0;
  logic [31:0]              haddr = '0;
  logic [1:0]               htrans = 2'b00;
  logic                     hwrite = 1'b0;
  logic [2:0]               hsize = 3'b010;
  logic [31:0]              hwdata = '0;
  logic                     hready;
  logic                     hreadyout;
  logic [31:0]              hrdata;
  logic                     hresp;
  logic                     tms = 1'b1;
  logic                     tdi = 1'b0;
  logic                     tdo;
  logic [4*NUM_ENGINES-1:0] scan_out;

  int errors = 0;
  bit checking = 1'b0;

  // Close the single-slave bus
  assign hready = hreadyout;

  jpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Run the three functional clocks
  always #357 clk = ~clk;
  always #625 hclk = ~hclk;
  always #10000 tck = ~tck;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("reset_xprop: ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Check the core outputs mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        report_error($sformatf("core outputs unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
          s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
    end
  end

  // Check the fabric outputs mid-cycle
  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown({hreadyout, hresp})) begin
        report_error($sformatf("fabric outputs unknown: hreadyout %b hresp %b", hreadyout, hresp));
      end
    end
  end

  // Check tdo where a tester samples it
  always @(posedge tck) begin
    if (checking) begin
      if ($isunknown(tdo)) begin
        report_error("tdo unknown");
      end
    end
  end

  // Read one register, driving the bus between fabric clock edges
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, output logic response);
    @(negedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= 1'b0;
    hsize <= 3'b010;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    for (int wait_cycles = 0; wait_cycles < 64 && hreadyout !== 1'b1; wait_cycles++) begin
      @(negedge hclk);
    end
    data = hrdata;
    response = hresp;
  endtask

  logic [31:0] id_value;
  logic [31:0] status;
  logic response;

  initial begin
    $display("reset_xprop: resets asserted, clocks running");
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;

    // Release the TAP reset after one tck period, then leave it high
    fork
      begin
        @(negedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        $display("reset_xprop: trst_n released at %0t ps", $time);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset_xprop: rst_n released after %0d clk cycles at %0t ps", CORE_RESET_CYCLES, $time);
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        $display("reset_xprop: hresetn released after %0d hclk cycles at %0t ps", FABRIC_RESET_CYCLES, $time);
      end
    join

    // Let the reset pipeline, the engines and their credits settle
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("reset_xprop: checking control outputs for %0d clk cycles", CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    // Read the ID and STATUS registers while the checks go on
    ahb_read(ID_ADDRESS, id_value, response);
    $display("reset_xprop: ID reads %h, response %b", id_value, response);
    if (id_value !== ID_EXPECTED || response !== 1'b0) begin
      report_error($sformatf("ID read gave %h with response %b, expected %h OKAY", id_value, response, ID_EXPECTED));
    end
    ahb_read(STATUS_ADDRESS, status, response);
    $display("reset_xprop: STATUS reads %h, response %b", status, response);
    if ($isunknown(status) || response !== 1'b0) begin
      report_error($sformatf("STATUS read gave %h with response %b", status, response));
    end else if (status[3:2] != 2'b00) begin
      report_error($sformatf("BIST started without a request: BIST_BUSY %b BIST_DONE %b", status[2], status[3]));
    end
    repeat (20) @(posedge clk);
    checking = 1'b0;

    $display("FIGURE reset_xprop_errors %0d", errors);
    if (errors > 0) begin
      $display("reset_xprop: FAIL, %0d errors", errors);
      $fatal(1, "reset_xprop failed");
    end
    $display("reset_xprop: PASS");
    $finish;
  end

  // End a run that hangs
  initial begin
    #5000000;
    $display("reset_xprop: FAIL, watchdog at %0t ps", $time);
    $fatal(1, "reset_xprop watchdog");
  end

endmodule
