// Memory BIST, March C-

module mbist
  import jpe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  output logic                         done,
  output logic [MACROS_PER_ENGINE-1:0] fail,
  output logic                         busy,
  output logic [7:0]                   win_ce,
  output logic [7:0]                   win_we,
  output logic [7:0]                   win_addr,
  output logic [63:0]                  win_wdata,
  input  logic [511:0]                 win_rdata,
  output logic                         prog_ce,
  output logic                         prog_we,
  output logic [5:0]                   prog_addr,
  output logic [255:0]                 prog_wdata,
  input  logic [255:0]                 prog_rdata
);

  // March elements in order
  typedef enum logic [2:0] {
    UP_W0,
    UP_R0_W1,
    UP_R1_W0,
    DOWN_R0_W1,
    DOWN_R1_W0,
    DOWN_R0
  } element_t;

  logic       running;
  element_t   element;
  logic [7:0] address;
  logic       second_access;
  logic       two_accesses;
  logic       descending;
  logic       read_access;
  logic       last_address;
  logic       element_end;

  assign two_accesses = element != UP_W0 && element != DOWN_R0;
  assign descending = element >= DOWN_R0_W1;
  assign read_access = element == DOWN_R0 || (two_accesses && !second_access);
  assign last_address = descending ? address == 8'd0 : address == 8'hFF;
  assign element_end = last_address && (!two_accesses || second_access);

  // Step through elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && element_end && element == DOWN_R0) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= UP_W0;
      address <= 8'd0;
      second_access <= 1'b0;
    end else if (running) begin
      if (two_accesses && !second_access) begin
        second_access <= 1'b1;
      end else if (last_address) begin
        second_access <= 1'b0;
        element <= element_t'(element + 3'd1);
        address <= (element >= UP_R1_W0) ? 8'hFF : 8'd0;
      end else begin
        second_access <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Register each access
  logic       access_ce;
  logic       program_ce;
  logic       access_we;
  logic [7:0] access_address;
  logic       write_ones;
  logic       access_expect_ones;
  logic       access_program;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 1'b0;
      program_ce <= 1'b0;
    end else begin
      access_ce <= running && !start;
      program_ce <= running && !start && address[7:6] == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    access_we <= !read_access;
    access_address <= address;
    write_ones <= element == UP_R0_W1 || element == DOWN_R0_W1;
    access_expect_ones <= element == UP_R1_W0 || element == DOWN_R1_W0;
    access_program <= address[7:6] == 2'b00;
  end

  assign win_ce = {8{access_ce}};
  assign win_we = {8{access_we}};
  assign win_addr = access_address;
  assign win_wdata = {64{write_ones}};
  assign prog_ce = program_ce;
  assign prog_we = access_we;
  assign prog_addr = access_address[5:0];
  assign prog_wdata = {256{write_ones}};

  // Compare read data in the cycle after the read
  logic compare_active;
  logic compare_ones;
  logic compare_program;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
    end else begin
      compare_active <= access_ce && !access_we && !start;
    end
  end

  always_ff @(posedge clk) begin
    compare_ones <= access_expect_ones;
    compare_program <= access_program;
  end

  // Register mismatches by 16-bit group, since read data arrive late from the macros
  localparam int GROUP_BITS = 16;
  localparam int WINDOW_GROUPS = 64 / GROUP_BITS;
  localparam int PROGRAM_GROUPS = 256 / GROUP_BITS;

  logic [8*WINDOW_GROUPS-1:0] window_mismatch;
  logic [PROGRAM_GROUPS-1:0]  program_mismatch;
  logic                       mismatch_active;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8 * WINDOW_GROUPS; group++) begin
      window_mismatch[group] <= |(win_rdata[GROUP_BITS*group +: GROUP_BITS] ^ {GROUP_BITS{compare_ones}});
    end
    for (int group = 0; group < PROGRAM_GROUPS; group++) begin
      program_mismatch[group] <= |(prog_rdata[GROUP_BITS*group +: GROUP_BITS] ^ {GROUP_BITS{compare_ones}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_active <= 1'b0;
    end else begin
      mismatch_active <= compare_active && !start;
    end
  end

  logic mismatch_program;

  always_ff @(posedge clk) begin
    mismatch_program <= compare_program;
  end

  // Collect the fail flags
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else if (mismatch_active) begin
      for (int macro = 0; macro < 8; macro++) begin
        fail[macro] <= fail[macro] | (|window_mismatch[WINDOW_GROUPS*macro +: WINDOW_GROUPS]);
      end
      fail[8] <= fail[8] | (mismatch_program && (|program_mismatch));
    end
  end

  // Hold busy until the last compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !running && !access_ce && !compare_active && !mismatch_active) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
