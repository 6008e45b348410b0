// Path sequencer with the close flag taken with its item

module path_seq_proof
  import jpe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [1:0]                               doc_ready,
  input  logic [1:0][13:0]                         doc_length,
  input  logic [1:0]                               doc_broken,
  input  logic [1:0][13:0]                         doc_root,
  output logic                                     doc_release,
  output logic                                     release_buffer,
  input  logic                                     paths_ready,
  input  logic [3:0]                               path_count,
  input  logic [MAX_PATHS-1:0][PROG_ADDR_BITS-1:0] path_leaf,
  output logic                                     read_enable,
  output logic                                     read_buffer,
  output logic [LANES-1:0][7:0]                    read_rows,
  output logic [1:0]                               read_rotate,
  input  logic [BEAT_BITS-1:0]                     read_data,
  output logic                                     step_read,
  output logic [PROG_ADDR_BITS-1:0]                step_address,
  input  logic [BEAT_BITS-1:0]                     step_data,
  input  logic                                     slot_free,
  input  logic                                     open_slot,
  output logic                                     slot_open,
  output logic                                     item_valid,
  output logic [BEAT_BITS-1:0]                     item_row,
  output logic [2:0]                               item_offset,
  output logic [5:0]                               item_room,
  output logic [1:0]                               item_cast,
  output logic [4:0]                               item_scale,
  output logic [2:0]                               item_column,
  output logic [PROG_ADDR_BITS-1:0]                item_step,
  output logic                                     item_slot,
  output logic                                     item_write,
  output logic                                     item_force_null,
  output logic                                     item_close_valid
);

  logic item_close;

  path_seq u_path_seq (
    .*
  );

  // Compare the close flag only where an item is valid
  // The extract unit delays it beside item_valid, and the result buffer reads it only with a
  // valid item.
  assign item_close_valid = item_close && item_valid;

endmodule
