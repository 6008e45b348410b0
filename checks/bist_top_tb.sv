// Top memory BIST check through the TAP

`timescale 1ps/1ps

module bist_top_tb;

  import jpe_pkg::*;

  localparam int STATUS_BITS = MACROS_PER_ENGINE * NUM_ENGINES + 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int POLLS_MAX = 40;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic                     s_axis_tready;
  logic [BEAT_BITS-1:0]     m_axis_tdata;
  logic [NUM_COLUMNS-1:0]   m_axis_tuser;
  logic                     m_axis_tlast;
  logic                     m_axis_tvalid;
  logic                     hreadyout;
  logic [31:0]              hrdata;
  logic                     hresp;
  logic [4*NUM_ENGINES-1:0] scan_out;

  logic [STATUS_BITS-1:0] status;

  jpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata('0),
    .s_axis_tkeep('0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #357 clk = ~clk;
  always #625 hclk = ~hclk;
  always #10000 tck = ~tck;

  // Step the TAP once, driving on the falling edge and sampling tdo on the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic load_instruction(input logic [IR_BITS-1:0] instruction);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < IR_BITS; bit_index++) begin
      tap_step(bit_index == IR_BITS - 1, instruction[bit_index], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture and shift out the status register, least significant bit first
  task automatic read_status(output logic [STATUS_BITS-1:0] value);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      tap_step(bit_index == STATUS_BITS - 1, 1'b0, value[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  initial begin
    logic unused;
    int polls;

    $display("bist_top: resets asserted, clocks running");
    fork
      begin
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (300) @(posedge clk);
    $display("bist_top: resets released at %0t ps", $time);

    // Walk to Run-Test/Idle and request BIST
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    load_instruction(IR_MBIST_RUN);
    $display("bist_top: MBIST_RUN loaded at %0t ps", $time);
    repeat (20) tap_step(1'b0, 1'b0, unused);

    // Poll the status until BIST is done
    load_instruction(IR_MBIST_STATUS);
    status = '0;
    for (polls = 1; polls <= POLLS_MAX; polls++) begin
      read_status(status);
      $display("bist_top: poll %0d at %0t ps, DONE %b BUSY %b", polls, $time, status[0], status[1]);
      if (status[0] === 1'b1 && status[1] === 1'b0) begin
        break;
      end
      repeat (20) tap_step(1'b0, 1'b0, unused);
    end

    $display("FIGURE bist_top_polls %0d", polls);
    $display("bist_top: status %b", status);
    if (status[1:0] !== 2'b01) begin
      $display("bist_top: FAIL, DONE %b BUSY %b after %0d polls", status[0], status[1], polls);
      $fatal(1, "bist_top failed");
    end
    if (status[STATUS_BITS-1:2] !== '0) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        $display("bist_top: engine %0d fail flags %b", engine, status[2 + MACROS_PER_ENGINE * engine +: MACROS_PER_ENGINE]);
      end
      $display("bist_top: FAIL, fail flags set");
      $fatal(1, "bist_top failed");
    end
    $display("bist_top: PASS");
    $finish;
  end

endmodule
