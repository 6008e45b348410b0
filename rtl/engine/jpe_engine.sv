// Engine partition

module jpe_engine
  import jpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [BEAT_BITS-1:0]      in_data,
  input  logic [5:0]                in_bytes,
  input  logic                      in_valid,
  input  logic                      in_last,
  input  logic                      in_prog,
  input  logic [PROG_ADDR_BITS-1:0] in_prog_addr,
  output logic                      in_credit,

  output logic [63:0]               res_data,
  output logic [2:0]                res_column,
  output logic                      res_null,
  output logic                      res_last,
  output logic                      res_valid,
  input  logic                      res_credit,

  input  logic                      bist_start,
  output logic                      bist_done,
  output logic [MACROS_PER_ENGINE-1:0] bist_fail,

  input  logic                      scan_en,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out
);

  // Input flops at the pins
  // The test pins scan_en and test_mode go straight to the macro wrappers, because a flop on them
  // would itself need them to shift.
  logic                      reset_pin;
  logic [BEAT_BITS-1:0]      data_pin;
  logic [5:0]                bytes_pin;
  logic                      valid_pin;
  logic                      last_pin;
  logic                      prog_pin;
  logic [PROG_ADDR_BITS-1:0] prog_address_pin;
  logic                      row_credit_pin;
  logic                      bist_start_pin;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    data_pin <= in_data;
    bytes_pin <= in_bytes;
    last_pin <= in_last;
    prog_address_pin <= in_prog_addr;
  end

  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      valid_pin <= 1'b0;
      prog_pin <= 1'b0;
      row_credit_pin <= 1'b0;
      bist_start_pin <= 1'b0;
    end else begin
      valid_pin <= in_valid;
      prog_pin <= in_prog;
      row_credit_pin <= res_credit;
      bist_start_pin <= bist_start;
    end
  end

  // Hold the core in reset during BIST
  // The core comes out of BIST as from a reset, so it announces both buffers again. Each unit
  // takes its own copy of the reset flop, to split the load of several thousand flops.
  logic bist_busy;
  logic core_reset;
  logic fill_reset_n;
  logic table_reset_n;
  logic kind_clear;
  logic walk_reset_n;
  logic cast_reset_n;
  logic row_reset_n;

  assign core_reset = !reset_pin || bist_busy || bist_start_pin;

  always_ff @(posedge clk) begin
    fill_reset_n <= !core_reset;
    table_reset_n <= !core_reset;
    kind_clear <= bist_busy || bist_start_pin;
    walk_reset_n <= !core_reset;
    cast_reset_n <= !core_reset;
    row_reset_n <= !core_reset;
  end

  // Split document beats from program words
  logic beat_valid;
  logic prog_write;

  assign beat_valid = valid_pin && !prog_pin;
  assign prog_write = valid_pin && prog_pin;

  // Path program
  logic                                     step_read;
  logic [PROG_ADDR_BITS-1:0]                step_address;
  logic [BEAT_BITS-1:0]                     step_data;
  logic                                     paths_ready;
  logic [3:0]                               path_count;
  logic [MAX_PATHS-1:0][PROG_ADDR_BITS-1:0] path_leaf;
  logic                                     prog_bist_ce;
  logic                                     prog_bist_we;
  logic [PROG_ADDR_BITS-1:0]                prog_bist_addr;
  logic [BEAT_BITS-1:0]                     prog_bist_wdata;
  logic [BEAT_BITS-1:0]                     prog_bist_rdata;

  prog_mem u_prog_mem (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write_enable(prog_write),
    .write_address(prog_address_pin),
    .write_data(data_pin),
    .read_enable(step_read),
    .read_address(step_address),
    .read_data(step_data),
    .bist_sel(bist_busy),
    .bist_ce(prog_bist_ce),
    .bist_we(prog_bist_we),
    .bist_addr(prog_bist_addr),
    .bist_wdata(prog_bist_wdata),
    .bist_rdata(prog_bist_rdata)
  );

  path_table u_path_table (
    .clk(clk),
    .rst_n(table_reset_n),
    .kind_clear(kind_clear),
    .write_enable(prog_write),
    .write_address(prog_address_pin),
    .write_kind(data_pin[8*STEP_KIND_BYTE +: 2]),
    .ready(paths_ready),
    .path_count(path_count),
    .path_leaf(path_leaf)
  );

  // Document window
  logic                        write_enable;
  logic                        write_buffer;
  logic [7:0]                  write_row;
  logic [BEAT_BITS-1:0]        write_data;
  logic                        read_enable;
  logic                        read_buffer;
  logic [LANES-1:0][7:0]       read_rows;
  logic [1:0]                  read_rotate;
  logic [BEAT_BITS-1:0]        read_data;
  logic [1:0]                  doc_ready;
  logic [1:0][13:0]            doc_length;
  logic [1:0]                  doc_broken;
  logic [1:0][13:0]            doc_root;
  logic                        doc_release;
  logic                        release_buffer;
  logic                        credit;
  logic [2*LANES-1:0]          window_bist_ce;
  logic [2*LANES-1:0]          window_bist_we;
  logic [7:0]                  window_bist_addr;
  logic [63:0]                 window_bist_wdata;
  logic [2*LANES*64-1:0]       window_bist_rdata;

  window_fill u_window_fill (
    .clk(clk),
    .rst_n(fill_reset_n),
    .beat_valid(beat_valid),
    .beat_data(data_pin),
    .beat_bytes(bytes_pin),
    .beat_last(last_pin),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_row(write_row),
    .write_data(write_data),
    .doc_ready(doc_ready),
    .doc_length(doc_length),
    .doc_broken(doc_broken),
    .doc_root(doc_root),
    .doc_release(doc_release),
    .release_buffer(release_buffer),
    .credit(credit)
  );

  window u_window (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_rows(read_rows),
    .read_rotate(read_rotate),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_row(write_row),
    .write_data(write_data),
    .bist_sel(bist_busy),
    .bist_ce(window_bist_ce),
    .bist_we(window_bist_we),
    .bist_addr(window_bist_addr),
    .bist_wdata(window_bist_wdata),
    .bist_rdata(window_bist_rdata)
  );

  // Walks
  logic                      slot_free;
  logic                      open_slot;
  logic                      slot_open;
  logic                      item_valid;
  logic [BEAT_BITS-1:0]      item_row;
  logic [2:0]                item_offset;
  logic [5:0]                item_room;
  logic [1:0]                item_cast;
  logic [4:0]                item_scale;
  logic [2:0]                item_column;
  logic [PROG_ADDR_BITS-1:0] item_step;
  logic                      item_slot;
  logic                      item_write;
  logic                      item_force_null;
  logic                      item_close;

  path_seq u_path_seq (
    .clk(clk),
    .rst_n(walk_reset_n),
    .doc_ready(doc_ready),
    .doc_length(doc_length),
    .doc_broken(doc_broken),
    .doc_root(doc_root),
    .doc_release(doc_release),
    .release_buffer(release_buffer),
    .paths_ready(paths_ready),
    .path_count(path_count),
    .path_leaf(path_leaf),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_rows(read_rows),
    .read_rotate(read_rotate),
    .read_data(read_data),
    .step_read(step_read),
    .step_address(step_address),
    .step_data(step_data),
    .slot_free(slot_free),
    .open_slot(open_slot),
    .slot_open(slot_open),
    .item_valid(item_valid),
    .item_row(item_row),
    .item_offset(item_offset),
    .item_room(item_room),
    .item_cast(item_cast),
    .item_scale(item_scale),
    .item_column(item_column),
    .item_step(item_step),
    .item_slot(item_slot),
    .item_write(item_write),
    .item_force_null(item_force_null),
    .item_close(item_close)
  );

  // Cast the leaves
  logic                      cast_valid;
  logic [63:0]               cast_value;
  logic                      cast_null;
  logic [2:0]                cast_column;
  logic [PROG_ADDR_BITS-1:0] cast_step;
  logic                      cast_slot;
  logic                      cast_write;
  logic                      cast_close;

  extract_cast u_extract_cast (
    .clk(clk),
    .rst_n(cast_reset_n),
    .in_valid(item_valid),
    .in_row(item_row),
    .in_offset(item_offset),
    .in_room(item_room),
    .in_cast(item_cast),
    .in_scale(item_scale),
    .in_column(item_column),
    .in_step(item_step),
    .in_slot(item_slot),
    .in_write(item_write),
    .in_force_null(item_force_null),
    .in_close(item_close),
    .out_valid(cast_valid),
    .out_value(cast_value),
    .out_null(cast_null),
    .out_column(cast_column),
    .out_step(cast_step),
    .out_slot(cast_slot),
    .out_write(cast_write),
    .out_close(cast_close)
  );

  // Collect the rows
  logic [63:0] row_data;
  logic [2:0]  row_column;
  logic        row_null;
  logic        row_last;
  logic        row_valid;

  result_buf u_result_buf (
    .clk(clk),
    .rst_n(row_reset_n),
    .wr_valid(cast_valid),
    .wr_value(cast_value),
    .wr_null(cast_null),
    .wr_column(cast_column),
    .wr_step(cast_step),
    .wr_slot(cast_slot),
    .wr_write(cast_write),
    .wr_close(cast_close),
    .slot_open(slot_open),
    .slot_free(slot_free),
    .open_slot(open_slot),
    .res_credit(row_credit_pin),
    .res_data(row_data),
    .res_column(row_column),
    .res_null(row_null),
    .res_last(row_last),
    .res_valid(row_valid)
  );

  // Test the macros
  logic                         bist_end;
  logic [MACROS_PER_ENGINE-1:0] bist_result;

  mbist u_mbist (
    .clk(clk),
    .rst_n(reset_pin),
    .start(bist_start_pin),
    .done(bist_end),
    .fail(bist_result),
    .busy(bist_busy),
    .win_ce(window_bist_ce),
    .win_we(window_bist_we),
    .win_addr(window_bist_addr),
    .win_wdata(window_bist_wdata),
    .win_rdata(window_bist_rdata),
    .prog_ce(prog_bist_ce),
    .prog_we(prog_bist_we),
    .prog_addr(prog_bist_addr),
    .prog_wdata(prog_bist_wdata),
    .prog_rdata(prog_bist_rdata)
  );

  // Output flops at the pins
  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      in_credit <= 1'b0;
      res_valid <= 1'b0;
      res_column <= '0;
      res_null <= 1'b0;
      res_last <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      in_credit <= credit;
      res_valid <= row_valid;
      res_column <= row_column;
      res_null <= row_null;
      res_last <= row_last;
      bist_done <= bist_end;
      bist_fail <= bist_result;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= row_data;
  end

  // Scan chains are stitched after placement, from scan_in to scan_out
  assign scan_out = '0;

endmodule
