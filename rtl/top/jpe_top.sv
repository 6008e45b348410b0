// JSON path extraction top

module jpe_top
  import jpe_pkg::*;
#(
  parameter logic [31:0] IDCODE = IDCODE_DEFAULT
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [BEAT_BITS-1:0]     s_axis_tdata,
  input  logic [BEAT_BYTES-1:0]    s_axis_tkeep,
  input  logic                     s_axis_tlast,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,

  output logic [BEAT_BITS-1:0]     m_axis_tdata,
  output logic [NUM_COLUMNS-1:0]   m_axis_tuser,
  output logic                     m_axis_tlast,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,

  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              haddr,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic                     hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp,

  input  logic                     tck,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  input  logic                     trst_n,

  input  logic                     scan_clk,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [4*NUM_ENGINES-1:0] scan_in,
  output logic [4*NUM_ENGINES-1:0] scan_out
);

  localparam int STATUS_BITS = MACROS_PER_ENGINE * NUM_ENGINES + 2;

  logic core_clk;
  logic fabric_clk;
  logic core_reset_sync_n;
  logic stream_in_reset_n;
  logic stream_out_reset_n;
  logic core_reset_n;
  logic [NUM_ENGINES-1:0] engine_reset_n;
  logic [3:0] version;

  logic                 rx_valid;
  logic                 rx_ready;
  logic [BEAT_BITS-1:0] rx_data;
  logic [5:0]           rx_bytes;
  logic                 rx_last;

  logic                      dispatch_valid;
  logic                      dispatch_prog;
  logic [NUM_ENGINES-1:0]    dispatch_engine;
  logic [BEAT_BITS-1:0]      dispatch_data;
  logic [5:0]                dispatch_bytes;
  logic                      dispatch_last;
  logic [PROG_ADDR_BITS-1:0] dispatch_prog_address;
  logic                      broadcast_busy;

  logic [NUM_ENGINES-1:0]                     engine_in_valid;
  logic [NUM_ENGINES-1:0]                     engine_in_prog;
  logic [NUM_ENGINES-1:0][BEAT_BITS-1:0]      engine_in_data;
  logic [NUM_ENGINES-1:0][5:0]                engine_in_bytes;
  logic [NUM_ENGINES-1:0]                     engine_in_last;
  logic [NUM_ENGINES-1:0][PROG_ADDR_BITS-1:0] engine_in_prog_address;
  logic [NUM_ENGINES-1:0]                     engine_in_credit;
  logic [NUM_ENGINES-1:0][63:0]               engine_res_data;
  logic [NUM_ENGINES-1:0][2:0]                engine_res_column;
  logic [NUM_ENGINES-1:0]                     engine_res_null;
  logic [NUM_ENGINES-1:0]                     engine_res_last;
  logic [NUM_ENGINES-1:0]                     engine_res_valid;
  logic [NUM_ENGINES-1:0]                     engine_res_credit;
  logic [NUM_ENGINES-1:0]                     engine_bist_start;
  logic [NUM_ENGINES-1:0]                     engine_bist_done;
  logic [NUM_ENGINES-1:0][MACROS_PER_ENGINE-1:0] engine_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENGINES-1:0][3:0]                engine_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [NUM_ENGINES-1:0] credit_returned;
  logic [NUM_ENGINES-1:0] res_credit;
  logic                   row_sent;
  logic                   drained;
  logic                   prog_valid;
  logic                   load_open;
  logic                   idle;

  logic                         row_valid;
  logic [NUM_COLUMNS-1:0][63:0] row_data;
  logic [NUM_COLUMNS-1:0]       row_nulls;
  logic                         row_taken;

  logic                      hold;
  logic                      hold_sync;
  logic                      transfer_start;
  logic [31:0]               transfer_word;
  logic [2:0]                transfer_index;
  logic [PROG_ADDR_BITS-1:0] transfer_step;
  logic                      transfer_commit;
  logic                      transfer_done;
  logic                      transfer_refused;
  logic                      prog_request;
  logic                      prog_commit;
  logic                      prog_answer;
  logic                      prog_refuse;
  logic                      step_valid;
  logic [BEAT_BITS-1:0]      step_data;
  logic [PROG_ADDR_BITS-1:0] step_address;

  logic                   mbist_run;
  logic [STATUS_BITS-1:0] mbist_status;
  logic                   bist_block;
  logic                   bist_start;
  logic                   bist_ended;

  // Select the scan clock in test mode
  clock_mux u_core_clock_mux (
    .clk0(clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  clock_mux u_fabric_clock_mux (
    .clk0(hclk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(fabric_clk)
  );

  // Synchronize the core reset once, then pipeline it to each engine.
  // The fabric flops take hresetn directly, and the TAP takes trst_n.
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_sync_n)
  );

  // Synchronize it again beside each stream port, whose handshake output
  // it gates, so that the gate's path to the pin stays short. These have
  // no test bypass, which would run rst_n combinationally to the pins.
  reset_sync u_stream_in_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(stream_in_reset_n)
  );

  reset_sync u_stream_out_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(stream_out_reset_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk(core_clk),
    .rst_n_sync(core_reset_sync_n),
    .core_reset_n(core_reset_n),
    .engine_reset_n(engine_reset_n)
  );

  // Receive the input stream
  stream_rx u_stream_rx (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_reset_n(stream_in_reset_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .beat_valid(rx_valid),
    .beat_ready(rx_ready),
    .beat_data(rx_data),
    .beat_bytes(rx_bytes),
    .beat_last(rx_last)
  );

  // Deal documents and program steps
  bit_sync u_hold_sync (
    .clk(core_clk),
    .d(hold),
    .q(hold_sync)
  );

  dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .beat_valid(rx_valid),
    .beat_ready(rx_ready),
    .beat_data(rx_data),
    .beat_bytes(rx_bytes),
    .beat_last(rx_last),
    .engine_credit(engine_in_credit),
    .credit_returned(credit_returned),
    .row_sent(row_sent),
    .hold(hold_sync),
    .bist_block(bist_block),
    .bist_start(bist_start),
    .broadcast_busy(broadcast_busy),
    .drained(drained),
    .prog_request(prog_request),
    .prog_commit(prog_commit),
    .prog_answer(prog_answer),
    .prog_refuse(prog_refuse),
    .step_valid(step_valid),
    .step_data(step_data),
    .step_address(step_address),
    .out_valid(dispatch_valid),
    .out_prog(dispatch_prog),
    .out_engine(dispatch_engine),
    .out_data(dispatch_data),
    .out_bytes(dispatch_bytes),
    .out_last(dispatch_last),
    .out_prog_address(dispatch_prog_address),
    .prog_valid(prog_valid),
    .load_open(load_open),
    .idle(idle)
  );

  broadcast u_broadcast (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(dispatch_valid),
    .in_prog(dispatch_prog),
    .in_engine(dispatch_engine),
    .in_data(dispatch_data),
    .in_bytes(dispatch_bytes),
    .in_last(dispatch_last),
    .in_prog_address(dispatch_prog_address),
    .in_bist_start(bist_start),
    .in_res_credit(res_credit),
    .busy(broadcast_busy),
    .engine_valid(engine_in_valid),
    .engine_prog(engine_in_prog),
    .engine_data(engine_in_data),
    .engine_bytes(engine_in_bytes),
    .engine_last(engine_in_last),
    .engine_prog_address(engine_in_prog_address),
    .engine_bist_start(engine_bist_start),
    .engine_res_credit(engine_res_credit)
  );

  // Instantiate the engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    jpe_engine u_engine (
      .clk(core_clk),
      .rst_n(engine_reset_n[e]),
      .in_data(engine_in_data[e]),
      .in_bytes(engine_in_bytes[e]),
      .in_valid(engine_in_valid[e]),
      .in_last(engine_in_last[e]),
      .in_prog(engine_in_prog[e]),
      .in_prog_addr(engine_in_prog_address[e]),
      .in_credit(engine_in_credit[e]),
      .res_data(engine_res_data[e]),
      .res_column(engine_res_column[e]),
      .res_null(engine_res_null[e]),
      .res_last(engine_res_last[e]),
      .res_valid(engine_res_valid[e]),
      .res_credit(engine_res_credit[e]),
      .bist_start(engine_bist_start[e]),
      .bist_done(engine_bist_done[e]),
      .bist_fail(engine_bist_fail[e]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[4*e +: 4]),
      .scan_out(engine_scan_out[e])
    );
  end

  // Collect rows in dispatch order
  collect u_collect (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .res_valid(engine_res_valid),
    .res_data(engine_res_data),
    .res_column(engine_res_column),
    .res_null(engine_res_null),
    .res_last(engine_res_last),
    .res_credit(res_credit),
    .credit_returned(credit_returned),
    .bist_start(bist_start),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_nulls(row_nulls),
    .row_taken(row_taken)
  );

  row_pack u_row_pack (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_reset_n(stream_out_reset_n),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_nulls(row_nulls),
    .row_taken(row_taken),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .row_sent(row_sent)
  );

  // Set the version field by metal
  revision #(
    .VALUE(REVISION)
  ) u_revision (
    .value(version)
  );

  // Decode registers and cross program words
  ahb_regs #(
    .IDCODE(IDCODE)
  ) u_ahb_regs (
    .hclk(fabric_clk),
    .hresetn(hresetn),
    .version(version),
    .hsel(hsel),
    .haddr(haddr[11:0]),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .hold(hold),
    .core_prog_valid(prog_valid),
    .core_idle(idle),
    .core_bist_busy(bist_block),
    .core_bist_done(bist_ended),
    .core_load_open(load_open),
    .transfer_start(transfer_start),
    .transfer_word(transfer_word),
    .transfer_index(transfer_index),
    .transfer_step(transfer_step),
    .transfer_commit(transfer_commit),
    .transfer_done(transfer_done),
    .transfer_refused(transfer_refused)
  );

  prog_cdc u_prog_cdc (
    .fabric_clk(fabric_clk),
    .fabric_reset_n(hresetn),
    .transfer_start(transfer_start),
    .transfer_word(transfer_word),
    .transfer_index(transfer_index),
    .transfer_step(transfer_step),
    .transfer_commit(transfer_commit),
    .transfer_done(transfer_done),
    .transfer_refused(transfer_refused),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_request(prog_request),
    .core_commit(prog_commit),
    .core_answer(prog_answer),
    .core_refuse(prog_refuse),
    .step_valid(step_valid),
    .step_data(step_data),
    .step_address(step_address)
  );

  // Run memory BIST from the TAP
  tap #(
    .IDCODE(IDCODE),
    .STATUS_BITS(STATUS_BITS)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .version(version),
    .status(mbist_status),
    .mbist_run(mbist_run)
  );

  bist_cdc u_bist_cdc (
    .tck(tck),
    .run_request(mbist_run),
    .status(mbist_status),
    .clk(core_clk),
    .rst_n(core_reset_n),
    .drained(drained),
    .bist_block(bist_block),
    .bist_start(bist_start),
    .bist_ended(bist_ended),
    .engine_done(engine_bist_done),
    .engine_fail(engine_bist_fail)
  );

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
