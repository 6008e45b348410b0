// Dottyback-JPE package

package jpe_pkg;

  // sizing parameter
  localparam int NUM_ENGINES = 8;

  // document window
  localparam int DOC_BYTES_MAX = 8192;
  localparam int OFFSET_BITS = 13;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_BITS = 256;
  localparam int WINDOW_ROWS = 256;
  localparam int LANES = 4;

  // program memory
  localparam int PROG_WORDS = 64;
  localparam int PROG_ADDR_BITS = 6;
  localparam int MAX_PATHS = 8;
  localparam int NUM_COLUMNS = 8;
  localparam int KEY_BYTES_MAX = 22;
  localparam int NUMBER_TEXT_MAX = 22;
  localparam int DECIMAL_SCALE_MAX = 18;

  // step word fields, as byte positions
  localparam int STEP_KEY_BYTE = 0;
  localparam int STEP_LENGTH_BYTE = 22;
  localparam int STEP_KIND_BYTE = 23;
  localparam int STEP_COLUMN_BYTE = 24;
  localparam int STEP_CAST_BYTE = 25;
  localparam int STEP_SCALE_BYTE = 26;

  typedef enum logic [1:0] {
    STEP_END = 2'd0,
    STEP_DESCEND = 2'd1,
    STEP_LEAF = 2'd2,
    STEP_RESERVED = 2'd3
  } step_kind_t;

  typedef enum logic [1:0] {
    CAST_INT64 = 2'd0,
    CAST_DECIMAL64 = 2'd1,
    CAST_BOOL = 2'd2,
    CAST_STRING = 2'd3
  } cast_t;

  // scalar tags
  localparam logic [7:0] TAG_NULL = 8'h01;
  localparam logic [7:0] TAG_FALSE = 8'h02;
  localparam logic [7:0] TAG_TRUE = 8'h03;
  localparam logic [7:0] TAG_NUMBER = 8'h04;
  localparam logic [7:0] TAG_STRING = 8'h05;
  localparam logic [7:0] TAG_EMPTY_OBJECT = 8'h06;

  // entry word fields, bits of the entry's upper 32-bit word
  localparam int ENTRY_LENGTH_LSB = 0;
  localparam int ENTRY_VALUE_LSB = 5;
  localparam int ENTRY_KEY_LSB = 18;
  localparam int ENTRY_OBJECT_BIT = 31;

  // input beat code for non-contiguous tkeep
  localparam logic [5:0] BYTES_BROKEN = 6'd63;

  // TAP
  localparam int IR_BITS = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  // Bits 31:28 of IDCODE come from the revision cells, not the parameter
  localparam logic [31:0] IDCODE_DEFAULT = 32'h04A5_0001;
  localparam logic [3:0] REVISION = 4'h2;

  // BIST
  localparam int MACROS_PER_ENGINE = 9;

  // AHB-Lite register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_PROG_BASE = 12'h800;

endpackage
