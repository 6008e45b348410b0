// Input stream receiver

module stream_rx
  import jpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_reset_n,

  input  logic [BEAT_BITS-1:0]  s_axis_tdata,
  input  logic [BEAT_BYTES-1:0] s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [5:0]            beat_bytes,
  output logic                  beat_last
);

  logic                  in_beat;
  logic                  ready;

  logic                  main_valid;
  logic [BEAT_BYTES-1:0] main_keep;
  logic                  main_drop;
  logic                  main_free;

  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [BEAT_BYTES-1:0] skid_keep;
  logic                  skid_last;
  logic                  skid_valid_next;

  logic                  keep_contiguous;
  logic [5:0]            keep_count;

  // Buffer the port beat
  assign in_beat = s_axis_tvalid && ready;
  assign main_free = !main_valid || main_drop || beat_ready;
  assign skid_valid_next = !main_free && (skid_valid || in_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || in_beat;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Load the data registers without waiting for tvalid, which arrives
  // late and would otherwise drive the enable of every data flop
  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      beat_data <= skid_data;
      main_keep <= skid_keep;
      beat_last <= skid_last;
    end else if (main_free) begin
      beat_data <= s_axis_tdata;
      main_keep <= s_axis_tkeep;
      beat_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_last <= s_axis_tlast;
    end
  end

  // Drive ready low as soon as a core reset is asserted.
  // The port's own reset synchronizer gates only the pin, never a
  // register's input, so that its asynchronous fall cannot split the
  // state here.
  // A beat taken inside while the port shows 0 is cleared by the
  // pipelined reset a few edges later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !skid_valid_next;
    end
  end

  assign s_axis_tready = ready && port_reset_n;

  // Drop null beats that do not end a packet
  assign main_drop = main_valid && main_keep == '0 && !beat_last;
  assign beat_valid = main_valid && !main_drop;

  // Count the bytes of the beat. The keep is decoded as a thermometer
  // code, which is only right for a contiguous keep, and any other keep
  // is replaced by the broken-beat code.
  assign keep_contiguous = &(~main_keep[BEAT_BYTES-1:1] | main_keep[BEAT_BYTES-2:0]);

  always_comb begin
    keep_count = '0;
    keep_count[5] = main_keep[BEAT_BYTES-1];
    for (int j = 0; j < 5; j++) begin
      for (int q = 0; q < (BEAT_BYTES >> (j + 1)); q++) begin
        keep_count[j] |= main_keep[((2 * q + 1) << j) - 1] & !main_keep[((2 * q + 2) << j) - 1];
      end
    end
  end

  assign beat_bytes = keep_contiguous ? keep_count : BYTES_BROKEN;

endmodule
