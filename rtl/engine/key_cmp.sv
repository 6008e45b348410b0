// Key comparator

module key_cmp
  import jpe_pkg::*;
(
  input  logic [BEAT_BITS-1:0]       row,
  input  logic [31:0]                key_prefix,
  input  logic [4:0]                 key_length,

  output logic [LANES-1:0]           greater,
  output logic [LANES-1:0]           equal,

  input  logic [BEAT_BITS-1:0]       expected,
  input  logic [LANES-1:0][31:0]     candidate_bytes,
  input  logic [5:0]                 room,
  output logic [LANES-1:0]           mismatch
);

  logic [36:0]          key_order;
  logic [BEAT_BYTES-1:0] byte_good;

  // Order keys by prefix bytes from byte 0, then by length
  assign key_order = {key_prefix[7:0], key_prefix[15:8], key_prefix[23:16], key_prefix[31:24], key_length};

  always_comb begin
    for (int entry = 0; entry < LANES; entry++) begin
      logic [36:0] entry_order;

      entry_order = {row[64*entry +: 8], row[64*entry + 8 +: 8], row[64*entry + 16 +: 8], row[64*entry + 24 +: 8], row[64*entry + 32 +: 5]};
      greater[entry] = key_order > entry_order;
      equal[entry] = key_order == entry_order;
    end
  end

  // Check key string bytes below the document end
  always_comb begin
    for (int position = 0; position < BEAT_BYTES; position++) begin
      byte_good[position] = row[8*position +: 8] == expected[8*position +: 8] && 6'(position) < room;
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < LANES; candidate++) begin
      mismatch[candidate] = |(candidate_bytes[candidate] & ~byte_good);
    end
  end

endmodule
