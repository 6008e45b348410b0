// Engine input broadcast

module broadcast
  import jpe_pkg::*;
#(
  // Engines 5 and 6 (south-middle and south-east slots) take the south
  // trunk, all others the west trunk. Engine 7 in the south-west slot is fed
  // from the west, because its bus would otherwise fill the 12 um channel
  // above engine 5.
  parameter logic [NUM_ENGINES-1:0] SOUTH_TRUNK = NUM_ENGINES'(8'b0110_0000)
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  input  logic                                         in_valid,
  input  logic                                         in_prog,
  input  logic [NUM_ENGINES-1:0]                       in_engine,
  input  logic [BEAT_BITS-1:0]                         in_data,
  input  logic [5:0]                                   in_bytes,
  input  logic                                         in_last,
  input  logic [PROG_ADDR_BITS-1:0]                    in_prog_address,
  input  logic                                         in_bist_start,
  input  logic [NUM_ENGINES-1:0]                       in_res_credit,
  output logic                                         busy,

  output logic [NUM_ENGINES-1:0]                       engine_valid,
  output logic [NUM_ENGINES-1:0]                       engine_prog,
  output logic [NUM_ENGINES-1:0][BEAT_BITS-1:0]        engine_data,
  output logic [NUM_ENGINES-1:0][5:0]                  engine_bytes,
  output logic [NUM_ENGINES-1:0]                       engine_last,
  output logic [NUM_ENGINES-1:0][PROG_ADDR_BITS-1:0]   engine_prog_address,
  output logic [NUM_ENGINES-1:0]                       engine_bist_start,
  output logic [NUM_ENGINES-1:0]                       engine_res_credit
);

  localparam int TRUNKS = 2;

  logic [TRUNKS-1:0][NUM_ENGINES-1:0]       trunk_members;
  logic [TRUNKS-1:0]                        trunk_load;
  logic [TRUNKS-1:0]                        trunk_valid;
  logic [TRUNKS-1:0]                        trunk_prog;
  logic [TRUNKS-1:0][NUM_ENGINES-1:0]       trunk_engine;
  logic [TRUNKS-1:0][BEAT_BITS-1:0]         trunk_data;
  logic [TRUNKS-1:0][5:0]                   trunk_bytes;
  logic [TRUNKS-1:0]                        trunk_last;
  logic [TRUNKS-1:0][PROG_ADDR_BITS-1:0]    trunk_prog_address;
  logic [TRUNKS-1:0]                        trunk_bist_start;
  logic [TRUNKS-1:0][NUM_ENGINES-1:0]       trunk_res_credit;

  logic [NUM_ENGINES-1:0] engine_load;

  assign trunk_members[0] = ~SOUTH_TRUNK;
  assign trunk_members[1] = SOUTH_TRUNK;

  // Register each trunk
  for (genvar t = 0; t < TRUNKS; t++) begin : g_trunk

    assign trunk_load[t] = in_valid && (in_prog || |(in_engine & trunk_members[t]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        trunk_valid[t] <= 1'b0;
        trunk_prog[t] <= 1'b0;
        trunk_bist_start[t] <= 1'b0;
        trunk_res_credit[t] <= '0;
      end else begin
        trunk_valid[t] <= trunk_load[t];
        trunk_prog[t] <= in_prog;
        trunk_bist_start[t] <= in_bist_start;
        trunk_res_credit[t] <= in_res_credit & trunk_members[t];
      end
    end

    always_ff @(posedge clk) begin
      if (trunk_load[t]) begin
        trunk_engine[t] <= in_engine;
        trunk_data[t] <= in_data;
        trunk_bytes[t] <= in_bytes;
        trunk_last[t] <= in_last;
        trunk_prog_address[t] <= in_prog_address;
      end
    end

  end

  // Register the inputs of each engine
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine

    localparam int T = SOUTH_TRUNK[e] ? 1 : 0;

    assign engine_load[e] = trunk_valid[T] && (trunk_prog[T] || trunk_engine[T][e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        engine_valid[e] <= 1'b0;
        engine_prog[e] <= 1'b0;
        engine_last[e] <= 1'b0;
        engine_bist_start[e] <= 1'b0;
        engine_res_credit[e] <= 1'b0;
      end else begin
        engine_valid[e] <= engine_load[e];
        engine_prog[e] <= engine_load[e] && trunk_prog[T];
        engine_last[e] <= engine_load[e] && trunk_last[T] && !trunk_prog[T];
        engine_bist_start[e] <= trunk_bist_start[T];
        engine_res_credit[e] <= trunk_res_credit[T][e];
      end
    end

    always_ff @(posedge clk) begin
      if (engine_load[e]) begin
        engine_data[e] <= trunk_data[T];
        engine_bytes[e] <= trunk_bytes[T];
        engine_prog_address[e] <= trunk_prog_address[T];
      end
    end

  end

  // Flag words in flight
  assign busy = |trunk_valid || |engine_valid;

endmodule
