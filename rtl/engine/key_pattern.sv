// Key pattern for verify reads

module key_pattern
  import jpe_pkg::*;
(
  input  logic                       clk,

  input  logic [8*KEY_BYTES_MAX-1:0] key,
  input  logic [4:0]                 key_length,
  input  logic [LANES-1:0][4:0]      phase,
  input  logic [LANES-1:0][4:0]      back,
  input  logic [7:0]                 shift,
  input  logic [2:0]                 count,

  output logic [BEAT_BITS-1:0]       expected,
  output logic [LANES-1:0][31:0]     candidate_bytes
);

  localparam int KEY_BITS = 8 * KEY_BYTES_MAX;
  localparam int QUARTER_BITS = KEY_BITS / LANES;

  logic [KEY_BITS-1:0]   length_mask;
  logic [KEY_BITS-1:0]   rotated;
  logic [KEY_BITS-1:0]   access_rotated;
  logic [4:0]            access_length;
  logic [2:0]            access_count;
  logic [BEAT_BITS-1:0]  twice;
  logic [BEAT_BITS-1:0]  four_times;
  logic [BEAT_BITS-1:0]  eight_times;
  logic [9:0]            bound [LANES+1];
  logic [9:0]            access_bound [LANES+1];

  // Rotate the key so that the read's first byte lines up with key byte 0
  // The phase is the key position of the read's first byte, modulo the key length, and back is the
  // length less the phase. Key bytes past the length arrive cleared.
  always_comb begin
    for (int position = 0; position < KEY_BYTES_MAX; position++) begin
      length_mask[8*position +: 8] = {8{5'(position) < key_length}};
    end
  end

  // Each quarter of the key takes its own copy of the shift, to keep the fan-out of one flop down.
  for (genvar quarter = 0; quarter < LANES; quarter++) begin : g_quarter
    logic [QUARTER_BITS-1:0] quarter_rotated;

    assign quarter_rotated = QUARTER_BITS'(((key >> {phase[quarter], 3'b000}) | (key << {back[quarter], 3'b000})) >> (QUARTER_BITS * quarter));
    assign rotated[QUARTER_BITS*quarter +: QUARTER_BITS] = quarter_rotated & length_mask[QUARTER_BITS*quarter +: QUARTER_BITS];
  end

  // Mark the bytes of each candidate
  // Candidate i holds key positions i*L to (i+1)*L-1, and read byte q is at position q + shift.
  // Both sides carry a bias of 128 so that the compares stay unsigned.
  always_comb begin
    for (int candidate = 0; candidate <= LANES; candidate++) begin
      bound[candidate] = 10'(candidate) * 10'(key_length) + 10'd128 - {{2{shift[7]}}, shift};
    end
  end

  always_ff @(posedge clk) begin
    access_rotated <= rotated;
    access_length <= key_length;
    access_count <= count;
    access_bound <= bound;
  end

  // Repeat the rotated key across the read
  assign twice = BEAT_BITS'(access_rotated) | (BEAT_BITS'(access_rotated) << {access_length, 3'b000});
  assign four_times = twice | (twice << {access_length, 4'b0000});
  assign eight_times = four_times | (four_times << {access_length, 5'b00000});

  always_ff @(posedge clk) begin
    expected <= eight_times;
    for (int candidate = 0; candidate < LANES; candidate++) begin
      for (int position = 0; position < BEAT_BYTES; position++) begin
        candidate_bytes[candidate][position] <= 3'(candidate) < access_count
                                             && 10'(position + 128) >= access_bound[candidate]
                                             && 10'(position + 128) < access_bound[candidate + 1];
      end
    end
  end

endmodule
