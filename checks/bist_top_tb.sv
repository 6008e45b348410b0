// Top memory BIST check through the TAP

`timescale 1ps/1ps

module bist_top_tb;

  import jpe_pkg::*;

  localparam int STATUS_BITS = MACROS_PER_ENGINE * NUM_ENGINES + 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int CLK_PERIOD_PS = 714;
  localparam int HCLK_PERIOD_PS = 1250;
  localparam int TCK_PERIOD_PS = 20000;
  localparam int POLLS_MAX = 1000;
  localparam int POLL_TCK_CYCLES = 6;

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

  int tck_cycles = 0;
  int clk_cycles = 0;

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

  always #(CLK_PERIOD_PS / 2) clk = ~clk;
  always #(HCLK_PERIOD_PS / 2) hclk = ~hclk;
  always #(TCK_PERIOD_PS / 2) tck = ~tck;

  // Count both clocks for the run time
  always @(posedge tck) tck_cycles++;
  always @(posedge clk) clk_cycles++;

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

  // Poll DONE and BUSY from Run-Test/Idle until BIST is done
  // Each poll captures the status and shifts out its first two bits
  // only, then goes from Update-DR straight to the next capture.
  task automatic poll_status(output int polls, output int tck_at_done, output int clk_at_done);
    logic unused;
    logic done;
    logic busy;
    tap_step(1'b1, 1'b0, unused);
    for (polls = 1; polls <= POLLS_MAX; polls++) begin
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tck_at_done = tck_cycles;
      clk_at_done = clk_cycles;
      tap_step(1'b0, 1'b0, done);
      tap_step(1'b1, 1'b0, busy);
      tap_step(1'b1, 1'b0, unused);
      if (done === 1'b1 && busy === 1'b0) begin
        break;
      end
      if (polls % 10 == 0) begin
        $display("bist_top: poll %0d at %0t ps, DONE %b BUSY %b", polls, $time, done, busy);
      end
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  function automatic string macro_name(input int macro);
    if (macro < LANES) begin
      return $sformatf("window buffer 0 lane %0d", macro);
    end
    if (macro < 2 * LANES) begin
      return $sformatf("window buffer 1 lane %0d", macro - LANES);
    end
    return "program";
  endfunction

  initial begin
    logic unused;
    int polls;
    int tck_at_start;
    int clk_at_start;
    int tck_at_done;
    int clk_at_done;
    string failing;

    $display("bist_top: zero-delay simulation, so timing rests on the sign-off timing checks");
    $display("bist_top: tck %0d ps, clk %0d ps, hclk %0d ps", TCK_PERIOD_PS, CLK_PERIOD_PS, HCLK_PERIOD_PS);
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
    tck_at_start = tck_cycles;
    clk_at_start = clk_cycles;
    $display("bist_top: MBIST_RUN loaded at %0t ps", $time);

    // Poll until done
    load_instruction(IR_MBIST_STATUS);
    poll_status(polls, tck_at_done, clk_at_done);
    if (polls > POLLS_MAX) begin
      $display("bist_top: FAIL, DONE not set after %0d polls", POLLS_MAX);
      $fatal(1, "bist_top failed");
    end
    $display("bist_top: DONE after %0d polls at %0t ps", polls, $time);
    $display("bist_top: run time %0d tck cycles, %0d clk cycles", tck_at_done - tck_at_start, clk_at_done - clk_at_start);
    $display("bist_top: run time counted from the MBIST_RUN update to the first capture with DONE, polled every %0d tck cycles",
      POLL_TCK_CYCLES);
    $display("FIGURE bist_top_tck_cycles %0d", tck_at_done - tck_at_start);
    $display("FIGURE bist_top_clk_cycles %0d", clk_at_done - clk_at_start);

    // Read the whole status register and report every macro
    read_status(status);
    $display("bist_top: status %b", status);
    failing = "";
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      logic [MACROS_PER_ENGINE-1:0] flags;
      flags = status[2 + MACROS_PER_ENGINE * engine +: MACROS_PER_ENGINE];
      $display("bist_top: engine %0d fail flags %b (macro 8 to 0)", engine, flags);
      for (int macro = 0; macro < MACROS_PER_ENGINE; macro++) begin
        if (flags[macro] !== 1'b0) begin
          $display("bist_top: engine %0d macro %0d (%s) flag %b", engine, macro, macro_name(macro), flags[macro]);
          failing = $sformatf("%s%s engine %0d macro %0d", failing, failing == "" ? "" : ",", engine, macro);
        end
      end
    end
    $display("bist_top: failing macros%s", failing == "" ? " none" : failing);

    if (status[1:0] !== 2'b01) begin
      $display("bist_top: FAIL, DONE %b BUSY %b after %0d polls", status[0], status[1], polls);
      $fatal(1, "bist_top failed");
    end
    if (failing != "") begin
      $display("bist_top: FAIL, fail flags set");
      $fatal(1, "bist_top failed");
    end
    $display("bist_top: PASS");
    $finish;
  end

endmodule
