// Window fill

module window_fill
  import jpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      beat_valid,
  input  logic [BEAT_BITS-1:0]      beat_data,
  input  logic [5:0]                beat_bytes,
  input  logic                      beat_last,

  output logic                      write_enable,
  output logic                      write_buffer,
  output logic [7:0]                write_row,
  output logic [BEAT_BITS-1:0]      write_data,

  output logic [1:0]                doc_ready,
  output logic [1:0][13:0]          doc_length,
  output logic [1:0]                doc_broken,
  output logic [1:0][13:0]          doc_root,
  input  logic                      doc_release,
  input  logic                      release_buffer,

  output logic                      credit
);

  logic        fill_buffer;
  logic [13:0] count;
  logic        broken;
  logic        partial;
  logic        null_beat;
  logic        bad_beat;
  logic [14:0] next_count;
  logic        over_limit;
  logic        next_broken;
  logic [1:0]  credit_pending;
  logic        finished;
  logic        finished_buffer;
  logic [13:0] finished_length;
  logic        finished_broken;

  // Classify the beat
  assign null_beat = beat_bytes == 6'd0;
  assign bad_beat = beat_bytes > 6'(BEAT_BYTES);
  assign next_count = 15'(count) + ((null_beat || bad_beat) ? 15'd0 : 15'(beat_bytes));
  assign over_limit = next_count[14] || (next_count[13] && |next_count[12:0]);
  assign next_broken = broken || bad_beat || (partial && !null_beat) || over_limit;

  // Write whole beats as rows
  // Bytes past 8192 are dropped here, because row 256 would wrap onto row 0. The count itself may wrap
  // afterwards, since the document is broken by then and its buffer is never read.
  assign write_enable = beat_valid && !null_beat && !bad_beat && !count[13];
  assign write_buffer = fill_buffer;
  assign write_row = count[12:5];
  assign write_data = beat_data;

  // Count the document
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      count <= '0;
      broken <= 1'b0;
      partial <= 1'b0;
    end else if (beat_valid && beat_last) begin
      fill_buffer <= !fill_buffer;
      count <= '0;
      broken <= 1'b0;
      partial <= 1'b0;
    end else if (beat_valid) begin
      count <= next_count[13:0];
      broken <= next_broken;
      partial <= partial || (!null_beat && beat_bytes < 6'(BEAT_BYTES));
    end
  end

  // Hand finished documents to the walk a cycle after their last beat
  // An empty packet is broken too, and its length of zero says so again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    finished_buffer <= fill_buffer;
    finished_length <= next_count[13:0];
    finished_broken <= next_broken || next_count == 15'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doc_ready <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (finished && finished_buffer == 1'(buffer)) begin
          doc_ready[buffer] <= 1'b1;
        end else if (doc_release && release_buffer == 1'(buffer)) begin
          doc_ready[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (finished && finished_buffer == 1'(buffer)) begin
        doc_length[buffer] <= finished_length;
        doc_broken[buffer] <= finished_broken;
      end
    end
  end

  // Keep the root descriptor from the first beat
  // The walk then starts from it without a read. A first beat under 8 bytes leaves the document too short or broken.
  always_ff @(posedge clk) begin
    if (beat_valid && count == 14'd0 && !null_beat) begin
      doc_root[fill_buffer] <= {beat_data[32 + ENTRY_OBJECT_BIT], beat_data[32 + ENTRY_VALUE_LSB +: OFFSET_BITS]};
    end
  end

  // Announce free buffers, two after reset
  // Pulses are spaced by a cycle so that each one reads as a separate credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 2'd2;
      credit <= 1'b0;
    end else begin
      credit <= credit_pending != 2'd0 && !credit;
      credit_pending <= credit_pending + 2'(doc_release) - 2'(credit_pending != 2'd0 && !credit);
    end
  end

endmodule
