// Dottyback-JPE top-level testbench

`timescale 1ns/1ps

module jpe_tb;

  import jpe_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_DOCUMENTS = 4096;
  localparam int MISMATCH_DETAIL_ROWS = 4;
  localparam int MISMATCH_LIMIT = 40;
  localparam real HCLK_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;
  localparam real SCAN_CLK_PERIOD = 10.0;
  localparam int SCAN_CHAINS = 4 * NUM_ENGINES;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 16;

  // BIST length bounds. The allowance covers the request and STATUS crossings and must stay
  // well under the 256 cycles of one march element.
  localparam int MARCH_CYCLES = 2560;
  localparam int BIST_ALLOWANCE_TCK = 4;
  localparam int BIST_ALLOWANCE_CLK = 16;
  localparam int BIST_ALLOWANCE_HCLK = 4;

  // Keep the expected version here rather than take REVISION from jpe_pkg, so
  // that a wrong value in the RTL fails. Bits 27:0 follow IDCODE_DEFAULT.
  localparam logic [3:0] IDCODE_VERSION = 4'h2;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [31:0] ADDRESS_COMMIT = 32'h0000_000C;

  // STATUS fields
  localparam int STATUS_PROG_VALID = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_LOAD_OPEN = 4;

  // top ports
  logic clk;
  logic rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [31:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Close the single-slave bus: the slave's own ready is the bus ready.
  assign hready = hreadyout;

  jpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_root;
  string case_list;
  int unsigned random_state;
  real clk_period;
  int error_count;
  int mismatch_count;
  int engine_count;
  realtime read_sample_time;

  // case data
  logic [291:0] beat_mem [MAX_BEATS];
  logic [519:0] row_mem [MAX_DOCUMENTS];
  logic [255:0] program_mem [PROG_WORDS];
  logic [31:0] count_mem [2];
  int doc_first_beat [MAX_DOCUMENTS + 1];
  int beat_count;
  int doc_count;
  int program_last;
  string case_name;

  // own document for the program-word reset cases
  int custom_doc;
  logic [519:0] custom_row_dropped;
  logic [519:0] custom_row_done;
  int custom_dropped_count;
  int custom_done_count;

  // scoreboard
  int expected_docs [$];
  int column_shift;
  int rows_received;
  int rows_matched;
  int out_beat_index;
  logic [255:0] out_low_data;
  logic [7:0] out_low_user;
  bit out_stalled;
  logic [255:0] out_stalled_data;
  logic [7:0] out_stalled_user;
  logic out_stalled_last;
  bit backpressure;
  bit output_stopped;

  // stream driver
  bit stream_active;
  bit stream_abort;
  bit stream_gaps;
  int stream_next_doc;
  int beats_accepted;
  int measure_doc;
  longint measure_first_cycle;
  longint measure_last_cycle;
  realtime measure_first_time;
  realtime measure_last_time;
  longint cycle_count;

  // reset monitors
  int core_reset_edges;
  bit core_reset_reported;
  bit core_was_running;
  bit fabric_in_reset;
  int reset_transfers;
  realtime core_reset_fall;

  // Report a failure and go on
  task automatic fail(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
  endtask

  // End the run at once
  task automatic fatal(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
    finish_run();
  endtask

  task automatic finish_run();
    $display("[%0t] %s: %0d rows checked, %0d matched, %0d errors", $time, test_name, rows_received,
             rows_matched, error_count);
    if (error_count == 0 && mismatch_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic progress(input string message);
    $display("[%0t] %s", $time, message);
  endtask

  // Draw from a 32-bit xorshift so every simulator sees the same sequence
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Drive every input a little after the rising edge. Verilator lets flops see a value that a
  // bench process assigns at the edge itself, so driving at the edge would race.
  localparam real DRIVE_DELAY = 0.02;

  task automatic core_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic fabric_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // clocks
  initial begin
    string name;
    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.714;

    // Only the test-mode run clocks the core and fabric from scan_clk
    if ($value$plusargs("test=%s", name) && name == "test_mode") begin
      fork
        begin
          #1.7;
          forever #(SCAN_CLK_PERIOD / 2.0) scan_clk = ~scan_clk;
        end
      join_none
    end
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #0.3;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
      end
      begin
        #3.1;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
      end
    join_none
  end

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // ---------------------------------------------------------------------------------------------
  // case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int leaves;
    int kind;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (count_mem[i]) count_mem[i] = '0;
    if (!file_exists({folder, "/count.hex"}) || !file_exists({folder, "/beats.hex"}) ||
        !file_exists({folder, "/rows.hex"}) || !file_exists({folder, "/program.hex"})) begin
      fatal({"case files missing in ", folder});
    end
    $readmemh({folder, "/count.hex"}, count_mem);
    beat_count = int'(count_mem[0]);
    doc_count = int'(count_mem[1]);
    if (beat_count <= 0 || beat_count > MAX_BEATS - 16 || doc_count <= 0 || doc_count > MAX_DOCUMENTS - 2) begin
      fatal($sformatf("case %s: counts out of range (%0d beats, %0d rows)", name, beat_count, doc_count));
    end
    $readmemh({folder, "/beats.hex"}, beat_mem, 0, beat_count - 1);
    $readmemh({folder, "/rows.hex"}, row_mem, 0, doc_count - 1);
    $readmemh({folder, "/program.hex"}, program_mem);

    // Split the beats into packets at tlast
    doc_first_beat[0] = 0;
    begin
      int docs;
      docs = 0;
      for (int beat = 0; beat < beat_count; beat++) begin
        if ($isunknown(beat_mem[beat])) fatal($sformatf("case %s: beat %0d unreadable", name, beat));
        if (beat_mem[beat][288]) begin
          docs++;
          if (docs <= doc_count) doc_first_beat[docs] = beat + 1;
        end
      end
      if (docs != doc_count || doc_first_beat[doc_count] != beat_count) begin
        fatal($sformatf("case %s: %0d packets in beats.hex against %0d rows", name, docs, doc_count));
      end
    end
    for (int doc = 0; doc < doc_count; doc++) begin
      if ($isunknown(row_mem[doc])) fatal($sformatf("case %s: row %0d unreadable", name, doc));
    end

    // Find the last step that the program uses
    program_last = PROG_WORDS - 1;
    leaves = 0;
    for (int step = 0; step < PROG_WORDS; step++) begin
      if ($isunknown(program_mem[step])) fatal($sformatf("case %s: step %0d unreadable", name, step));
      kind = int'(program_mem[step][8 * STEP_KIND_BYTE +: 2]);
      if (kind == int'(STEP_END) || kind == int'(STEP_RESERVED)) begin
        program_last = step;
        break;
      end
      if (kind == int'(STEP_LEAF)) leaves++;
      if (leaves == MAX_PATHS) begin
        program_last = step;
        break;
      end
    end
    custom_doc = doc_count;
    progress($sformatf("case %s: %0d documents, %0d beats, steps 0 to %0d", name, doc_count, beat_count,
                       program_last));
  endtask

  // Move every LEAF target column up by shift, so that rows come out with columns rotated
  function automatic logic [255:0] program_step(input int step, input int shift);
    logic [255:0] word;
    logic [2:0] column;
    word = program_mem[step];
    if (word[8 * STEP_KIND_BYTE +: 2] == STEP_LEAF) begin
      column = word[8 * STEP_COLUMN_BYTE +: 3];
      word[8 * STEP_COLUMN_BYTE +: 3] = column + 3'(shift);
    end
    return word;
  endfunction

  function automatic logic [519:0] rotate_row(input logic [519:0] row, input int shift);
    logic [519:0] result;
    int target;
    for (int column = 0; column < NUM_COLUMNS; column++) begin
      target = (column + shift) % NUM_COLUMNS;
      result[64 * target +: 64] = row[64 * column +: 64];
      result[512 + target] = row[512 + column];
    end
    return result;
  endfunction

  // Build a two-key document after the case beats: "left" gives 111 and "rite" gives 222
  task automatic add_custom_document();
    logic [7:0] bytes [42];
    int start;
    logic [31:0] word;
    foreach (bytes[i]) bytes[i] = 8'h00;

    // root descriptor, object table at 8
    word = (32'd1 << ENTRY_OBJECT_BIT) | (32'd8 << ENTRY_VALUE_LSB);
    for (int i = 0; i < 4; i++) bytes[4 + i] = word[8 * i +: 8];

    // entries for "left" and "rite", key strings at 24 and 28, scalars at 32 and 37
    bytes[8] = "l";
    bytes[9] = "e";
    bytes[10] = "f";
    bytes[11] = "t";
    word = (32'd24 << ENTRY_KEY_LSB) | (32'd32 << ENTRY_VALUE_LSB) | 32'd4;
    for (int i = 0; i < 4; i++) bytes[12 + i] = word[8 * i +: 8];
    bytes[16] = "r";
    bytes[17] = "i";
    bytes[18] = "t";
    bytes[19] = "e";
    word = (32'd28 << ENTRY_KEY_LSB) | (32'd37 << ENTRY_VALUE_LSB) | 32'd4;
    for (int i = 0; i < 4; i++) bytes[20 + i] = word[8 * i +: 8];
    for (int i = 0; i < 4; i++) bytes[24 + i] = bytes[8 + i];
    for (int i = 0; i < 4; i++) bytes[28 + i] = bytes[16 + i];
    bytes[32] = TAG_NUMBER;
    bytes[33] = 8'd3;
    bytes[34] = "1";
    bytes[35] = "1";
    bytes[36] = "1";
    bytes[37] = TAG_NUMBER;
    bytes[38] = 8'd3;
    bytes[39] = "2";
    bytes[40] = "2";
    bytes[41] = "2";

    // Pack 42 bytes as one full beat and one of 10 bytes
    start = doc_first_beat[doc_count];
    custom_doc = doc_count;
    for (int beat = 0; beat < 2; beat++) begin
      beat_mem[start + beat] = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * beat + i < 42) begin
          beat_mem[start + beat][8 * i +: 8] = bytes[32 * beat + i];
          beat_mem[start + beat][256 + i] = 1'b1;
        end
      end
    end
    beat_mem[start + 1][288] = 1'b1;
    doc_first_beat[custom_doc + 1] = start + 2;

    // Expect column 0 only, every other column null
    custom_row_dropped = '0;
    custom_row_dropped[519:512] = 8'hFE;
    custom_row_done = custom_row_dropped;
    custom_row_dropped[63:0] = 64'd111;
    custom_row_done[63:0] = 64'd222;
  endtask

  // Step words of the custom program: LEAF on a four-byte key into column 0, INT64
  function automatic logic [255:0] custom_step(input logic [31:0] key);
    logic [255:0] word;
    word = '0;
    word[31:0] = key;
    word[8 * STEP_LENGTH_BYTE +: 8] = 8'd4;
    word[8 * STEP_KIND_BYTE +: 8] = 8'(STEP_LEAF);
    return word;
  endfunction

  localparam logic [31:0] KEY_LEFT = 32'h7466_656C;
  localparam logic [31:0] KEY_RITE = 32'h6574_6972;

  // ---------------------------------------------------------------------------------------------
  // own documents

  logic [7:0] own_bytes [256];
  logic [519:0] own_row;
  int own_beats;

  task automatic own_clear();
    foreach (own_bytes[i]) own_bytes[i] = 8'h00;
  endtask

  // Write one 8-byte entry: the key prefix, then length, value offset, key offset and object flag
  task automatic own_entry(input int at, input string key, input int value_offset, input int key_offset,
                           input bit object);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) own_bytes[at + i] = i < key.len() ? key[i] : 8'h00;
    word = (32'(object) << ENTRY_OBJECT_BIT) | (32'(key_offset) << ENTRY_KEY_LSB) |
           (32'(value_offset) << ENTRY_VALUE_LSB) | (32'(key.len()) << ENTRY_LENGTH_LSB);
    for (int i = 0; i < 4; i++) own_bytes[at + 4 + i] = word[8 * i +: 8];
  endtask

  task automatic own_text(input int at, input string text);
    for (int i = 0; i < text.len(); i++) own_bytes[at + i] = text[i];
  endtask

  task automatic own_number(input int at, input string text);
    own_bytes[at] = TAG_NUMBER;
    own_bytes[at + 1] = 8'(text.len());
    own_text(at + 2, text);
  endtask

  // Append one beat of count bytes, taken from own_bytes at first
  task automatic own_beat(input int first, input int count, input bit last);
    beat_mem[own_beats] = '0;
    for (int i = 0; i < count; i++) begin
      beat_mem[own_beats][8 * i +: 8] = own_bytes[first + i];
      beat_mem[own_beats][256 + i] = 1'b1;
    end
    beat_mem[own_beats][288] = last;
    own_beats++;
  endtask

  // Start the expected row of the next document with every column null
  task automatic own_row_clear();
    own_row = '0;
    own_row[519:512] = 8'hFF;
  endtask

  task automatic own_expect(input int column, input logic [63:0] value);
    own_row[64 * column +: 64] = value;
    own_row[512 + column] = 1'b0;
  endtask

  task automatic own_document();
    row_mem[doc_count] = own_row;
    doc_count++;
    doc_first_beat[doc_count] = own_beats;
  endtask

  function automatic logic [255:0] own_step(input string key, input step_kind_t kind, input int column,
                                            input cast_t cast_type, input int scale);
    logic [255:0] word;
    word = '0;
    for (int i = 0; i < key.len(); i++) word[8 * i +: 8] = key[i];
    word[8 * STEP_LENGTH_BYTE +: 8] = 8'(key.len());
    word[8 * STEP_KIND_BYTE +: 8] = 8'(kind);
    word[8 * STEP_COLUMN_BYTE +: 8] = 8'(column);
    word[8 * STEP_CAST_BYTE +: 8] = 8'(cast_type);
    word[8 * STEP_SCALE_BYTE +: 8] = 8'(scale);
    return word;
  endfunction

  // Append a document whose root object holds "k0" and "k1" with the given values
  task automatic own_key_document(input int first, input int second);
    string first_text;
    string second_text;
    int second_at;
    int length;
    first_text = $sformatf("%0d", first);
    second_text = $sformatf("%0d", second);
    second_at = 30 + first_text.len();
    length = second_at + 2 + second_text.len();
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "k0", 28, 24, 1'b0);
    own_entry(16, "k1", second_at, 26, 1'b0);
    own_text(24, "k0");
    own_text(26, "k1");
    own_number(28, first_text);
    own_number(second_at, second_text);
    own_row_clear();
    own_expect(0, 64'(first));
    own_expect(1, 64'(second));
    own_beat(0, 32, 1'b0);
    own_beat(32, length - 32, 1'b1);
    own_document();
  endtask

  // Build the key case: LEAF "k0" into column 0, LEAF "k1" into column 1, then END. With varied
  // clear, every document gives 11 and 22.
  task automatic build_key_case(input int count, input bit varied);
    case_name = "keys";
    custom_doc = -1;
    doc_count = 0;
    own_beats = 0;
    doc_first_beat[0] = 0;
    foreach (program_mem[i]) program_mem[i] = '0;
    program_mem[0] = own_step("k0", STEP_LEAF, 0, CAST_INT64, 0);
    program_mem[1] = own_step("k1", STEP_LEAF, 1, CAST_INT64, 0);
    program_last = 2;
    for (int doc = 0; doc < count; doc++) begin
      if (varied) own_key_document(doc, 7 * doc + 1000);
      else own_key_document(11, 22);
    end
    beat_count = own_beats;
    progress($sformatf("case keys: %0d documents, %0d beats, steps 0 to %0d", doc_count, beat_count, program_last));
  endtask

  // Build the documents and the program of the own case. Every document goes to each engine
  // once, because the documents follow each other in engine order.
  task automatic build_own_case();
    case_name = "own";
    custom_doc = -1;
    doc_count = 0;
    own_beats = 0;
    doc_first_beat[0] = 0;

    // Paths at the root, and one that fails at step 6 but wins column 5 with its LEAF at step 17
    foreach (program_mem[i]) program_mem[i] = '0;
    program_mem[0] = own_step("ab", STEP_LEAF, 0, CAST_INT64, 0);
    program_mem[1] = own_step("abcdefghijC", STEP_LEAF, 1, CAST_INT64, 0);
    program_mem[2] = own_step("abcdefghijD", STEP_LEAF, 2, CAST_INT64, 0);
    program_mem[3] = own_step("dec", STEP_LEAF, 3, CAST_DECIMAL64, 18);
    program_mem[4] = own_step("int", STEP_LEAF, 4, CAST_INT64, 0);
    program_mem[5] = own_step("ab", STEP_LEAF, 5, CAST_INT64, 0);
    for (int step = 6; step < 17; step++) program_mem[step] = own_step("zz", STEP_DESCEND, 0, CAST_INT64, 0);
    program_mem[17] = own_step("ab", STEP_LEAF, 5, CAST_INT64, 0);
    program_mem[18] = own_step("abcdefgE", STEP_LEAF, 6, CAST_INT64, 0);
    program_last = 18;

    // Key "ab" gives 7, in a document of 21 bytes
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "ab", 18, 16, 1'b0);
    own_text(16, "ab");
    own_number(18, "7");

    // Send it as one partial beat
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_expect(0, 64'd7);
      own_beat(0, 21, 1'b1);
      own_document();
    end

    // A partial beat followed by a full one breaks the document, although the second beat
    // repeats the bytes of the first
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_beat(0, 21, 1'b0);
      own_beat(0, 32, 1'b1);
      own_document();
    end

    // Three candidates of 11 bytes from byte 0 of a row span 33 bytes, so they need two
    // verify reads. A key that differs only in its last byte must not match.
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "abcdefghijA", 65, 32, 1'b0);
    own_entry(16, "abcdefghijB", 68, 43, 1'b0);
    own_entry(24, "abcdefghijC", 71, 54, 1'b0);
    own_text(32, "abcdefghijA");
    own_text(43, "abcdefghijB");
    own_text(54, "abcdefghijC");
    own_number(65, "1");
    own_number(68, "2");
    own_number(71, "3");
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_expect(1, 64'd3);
      own_beat(0, 32, 1'b0);
      own_beat(32, 32, 1'b0);
      own_beat(64, 10, 1'b1);
      own_document();
    end

    // The same candidates behind a one-byte key span 34 bytes from byte 1 of a row
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "a", 74, 40, 1'b0);
    own_entry(16, "abcdefghijA", 77, 41, 1'b0);
    own_entry(24, "abcdefghijB", 80, 52, 1'b0);
    own_entry(32, "abcdefghijC", 83, 63, 1'b0);
    own_text(40, "a");
    own_text(41, "abcdefghijA");
    own_text(52, "abcdefghijB");
    own_text(63, "abcdefghijC");
    own_number(74, "0");
    own_number(77, "1");
    own_number(80, "2");
    own_number(83, "3");
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_expect(1, 64'd3);
      own_beat(0, 32, 1'b0);
      own_beat(32, 32, 1'b0);
      own_beat(64, 22, 1'b1);
      own_document();
    end

    // Numbers of 22 digits with leading zeros: 1 at scale 18, and 42
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "dec", 30, 24, 1'b0);
    own_entry(16, "int", 54, 27, 1'b0);
    own_text(24, "dec");
    own_text(27, "int");
    own_number(30, "0000000000000000000001");
    own_number(54, "0000000000000000000042");
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_expect(3, 64'd1_000_000_000_000_000_000);
      own_expect(4, 64'd42);
      own_beat(0, 32, 1'b0);
      own_beat(32, 32, 1'b0);
      own_beat(64, 14, 1'b1);
      own_document();
    end

    // Four candidates of 8 bytes from byte 2 of a row span 34 bytes. They fill the table's
    // second read of four entries, after four shorter keys.
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "aa", 114, 72, 1'b0);
    own_entry(16, "aaa", 117, 74, 1'b0);
    own_entry(24, "ab", 120, 77, 1'b0);
    own_entry(32, "abc", 123, 79, 1'b0);
    own_entry(40, "abcdefgA", 126, 82, 1'b0);
    own_entry(48, "abcdefgB", 129, 90, 1'b0);
    own_entry(56, "abcdefgC", 132, 98, 1'b0);
    own_entry(64, "abcdefgD", 135, 106, 1'b0);
    own_text(72, "aa");
    own_text(74, "aaa");
    own_text(77, "ab");
    own_text(79, "abc");
    own_text(82, "abcdefgA");
    own_text(90, "abcdefgB");
    own_text(98, "abcdefgC");
    own_text(106, "abcdefgD");
    for (int key = 0; key < 8; key++) own_number(114 + 3 * key, $sformatf("%0d", key + 1));
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_expect(0, 64'd3);
      own_beat(0, 32, 1'b0);
      own_beat(32, 32, 1'b0);
      own_beat(64, 32, 1'b0);
      own_beat(96, 32, 1'b0);
      own_beat(128, 10, 1'b1);
      own_document();
    end

    beat_count = own_beats;
    progress($sformatf("case own: %0d documents, %0d beats, steps 0 to %0d", doc_count, beat_count, program_last));
  endtask

  // Build the search case. Its program has a path that verifies two candidates at the root, and
  // a second one that must read a child's four 22-byte candidates three times to tell the third
  // from the fourth.
  task automatic build_search_case();
    string long_key;
    string tag_key;
    case_name = "search";
    custom_doc = -1;
    doc_count = 0;
    own_beats = 0;
    doc_first_beat[0] = 0;
    long_key = "abcdefghijklmnopqrstu_";
    tag_key = " ";
    tag_key[0] = TAG_TRUE;

    // Paths: two candidates at the root, four in a child, and a one-byte key read as BOOL
    foreach (program_mem[i]) program_mem[i] = '0;
    long_key[21] = "B";
    program_mem[0] = own_step(long_key, STEP_LEAF, 0, CAST_INT64, 0);
    program_mem[1] = own_step("zz", STEP_DESCEND, 0, CAST_INT64, 0);
    long_key[21] = "D";
    program_mem[2] = own_step(long_key, STEP_LEAF, 1, CAST_INT64, 0);
    program_mem[3] = own_step("d", STEP_LEAF, 2, CAST_BOOL, 0);
    program_last = 4;

    // Root candidates A and B span 44 bytes, so the first walk needs two verify reads
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    long_key[21] = "A";
    own_entry(8, long_key, 78, 32, 1'b0);
    own_text(32, long_key);
    long_key[21] = "B";
    own_entry(16, long_key, 81, 54, 1'b0);
    own_text(54, long_key);
    own_entry(24, "zz", 88, 76, 1'b1);
    own_text(76, "zz");
    own_number(78, "1");
    own_number(81, "2");

    // The child's candidates run from byte 0 of a row over 88 bytes. C differs from D only in its
    // last byte, which lies in the third read.
    for (int key = 0; key < 4; key++) begin
      long_key[21] = 8'(65 + key);
      own_entry(88 + 8 * key, long_key, 208 + 4 * key, 120 + 22 * key, 1'b0);
      own_text(120 + 22 * key, long_key);
      own_number(208 + 4 * key, $sformatf("%0d", 11 + key));
    end
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_expect(0, 64'd2);
      own_expect(1, 64'd14);
      for (int beat = 0; beat < 7; beat++) own_beat(32 * beat, 32, beat == 6);
      own_document();
    end

    // Key "d" is the fourth entry of the table read and holds an object, so its column is null.
    // The object's table starts with the key byte of a true tag, which a scalar read would cast.
    own_clear();
    own_entry(0, "", 8, 0, 1'b1);
    own_entry(8, "a", 44, 40, 1'b0);
    own_entry(16, "b", 44, 41, 1'b0);
    own_entry(24, "c", 44, 42, 1'b0);
    own_entry(32, "d", 48, 43, 1'b1);
    own_text(40, "abcd");
    own_number(44, "9");
    own_entry(48, tag_key, 57, 56, 1'b0);
    own_text(56, tag_key);
    own_number(57, "5");
    for (int copy = 0; copy < engine_count; copy++) begin
      own_row_clear();
      own_beat(0, 32, 1'b0);
      own_beat(32, 28, 1'b1);
      own_document();
    end

    beat_count = own_beats;
    progress($sformatf("case search: %0d documents, %0d beats, steps 0 to %0d", doc_count, beat_count,
                       program_last));
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  // Park the bus with an IDLE transfer
  task automatic ahb_idle();
    hsel <= 1'b0;
    htrans <= HTRANS_IDLE;
    hwrite <= 1'b0;
    hsize <= HSIZE_WORD;
    hburst <= 3'b000;
    hprot <= 4'b0011;
    hmastlock <= 1'b0;
  endtask

  // One single transfer. With aligned set, the caller has just passed a rising hclk edge.
  // Outputs are sampled at the falling edge, which sees exactly what the next rising edge takes.
  task automatic ahb_transfer(input logic [31:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] write_data, input bit aligned, output logic [31:0] read_data,
                              output bit error, output bit aborted, output int cycles);
    bit taken;
    bit error_first;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    cycles = 0;
    if (!aligned) fabric_edge();

    // address phase
    hsel <= 1'b1;
    haddr <= address;
    htrans <= HTRANS_NONSEQ;
    hwrite <= write;
    hsize <= size;
    hburst <= 3'b000;
    hprot <= 4'b0011;
    hmastlock <= 1'b0;
    taken = 1'b0;
    while (!taken) begin
      @(negedge hclk);
      if (!hresetn || fabric_in_reset) begin
        aborted = 1'b1;
        ahb_idle();
        fabric_edge();
        return;
      end
      taken = (hready === 1'b1);
      fabric_edge();
      cycles++;
      if (cycles > 2000) fatal($sformatf("AHB address phase at %h not taken", address));
    end

    // data phase
    ahb_idle();
    hwdata <= write ? write_data : 32'h0;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      if (!hresetn || fabric_in_reset) begin
        aborted = 1'b1;
        fabric_edge();
        return;
      end
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("AHB response unknown at %h", address));
      end
      if (hreadyout === 1'b1) begin
        error = (hresp === 1'b1);
        read_data = hrdata;
        read_sample_time = $realtime;
        if (error && !error_first) fail($sformatf("AHB ERROR at %h without its first cycle", address));
        if (!error && error_first) fail($sformatf("AHB ERROR first cycle at %h ended OKAY", address));
        fabric_edge();
        cycles++;
        return;
      end
      if (error_first) fail($sformatf("AHB ERROR first cycle at %h not followed by the second", address));
      error_first = (hresp === 1'b1);
      fabric_edge();
      cycles++;
      if (cycles > 4000) fatal($sformatf("AHB data phase at %h never ended", address));
    end
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data, input bit expect_error,
                           input bit aligned = 1'b0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int cycles;
    ahb_transfer(address, 1'b1, HSIZE_WORD, data, aligned, unused, error, aborted, cycles);
    if (aborted) fail($sformatf("AHB write to %h cut by reset", address));
    else if (error != expect_error) begin
      fail($sformatf("AHB write to %h gave %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, input bit expect_error,
                          input bit aligned = 1'b0);
    bit error;
    bit aborted;
    int cycles;
    ahb_transfer(address, 1'b0, HSIZE_WORD, 32'h0, aligned, data, error, aborted, cycles);
    if (aborted) fail($sformatf("AHB read of %h cut by reset", address));
    else if (error != expect_error) begin
      fail($sformatf("AHB read of %h gave %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
    if (!expect_error && $isunknown(data)) fail($sformatf("AHB read of %h returned unknown bits %h", address, data));
  endtask

  function automatic logic [31:0] prog_address(input int step, input int word);
    return {20'h0, REG_PROG_BASE} | (32'(step) << 5) | (32'(word) << 2);
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb_read({20'h0, REG_STATUS}, status, 1'b0);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_reads,
                             input string what);
    logic [31:0] status;
    for (int read = 0; read < max_reads; read++) begin
      read_status(status);
      if ((status & mask) == value) return;
      repeat (4) fabric_edge();
    end
    fatal($sformatf("STATUS never showed %s (last %h)", what, status));
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != value) fail($sformatf("STATUS %h, expected %s", status, what));
  endtask

  // Write one step, words 0 to 6 first and word 7 last
  task automatic write_step(input int step, input logic [255:0] word);
    for (int index = 0; index < 8; index++) begin
      ahb_write(prog_address(step, index), word[32 * index +: 32], 1'b0, 1'b1);
    end
  endtask

  // Load the case program with its columns rotated by shift, then commit it
  task automatic load_program(input int shift);
    progress($sformatf("loading %s program, steps 0 to %0d, column shift %0d", case_name, program_last, shift));
    wait_status(32'h1 << STATUS_IDLE | 32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_IDLE, 4000, "IDLE");

    // Every word must be taken once IDLE is read
    for (int step = 0; step <= program_last; step++) write_step(step, program_step(step, shift));
    ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0, 1'b1);
    check_status(32'h1 << STATUS_PROG_VALID | 32'h1 << STATUS_LOAD_OPEN, 32'h1 << STATUS_PROG_VALID,
                 "PROG_VALID 1 and LOAD_OPEN 0 after COMMIT");
  endtask

  // ---------------------------------------------------------------------------------------------
  // TAP master: TMS and TDI change on the falling edge, TDO is read just before the rising edge

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic tap_clock(input bit tms_value);
    logic unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state, one zero parks in Run-Test/Idle
  task automatic tap_reset_by_tms();
    repeat (5) tap_clock(1'b1);
    tap_clock(1'b0);
  endtask

  // Shift count bits through the selected register, starting and ending in Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int count, input logic [255:0] data_in,
                           output logic [255:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1);
    if (instruction) tap_clock(1'b1);
    tap_clock(1'b0);
    tap_clock(1'b0);
    for (int index = 0; index < count; index++) begin
      tap_step(index == count - 1, data_in[index], bit_out);
      if ($isunknown(bit_out)) fail($sformatf("TDO unknown at bit %0d", index));
      data_out[index] = bit_out;
    end
    tap_clock(1'b1);
    tap_clock(1'b0);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [255:0] data_out;
    tap_shift(1'b1, IR_BITS, {252'h0, instruction}, data_out);
    captured = data_out[3:0];
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(input int count, input logic [255:0] data_in, output logic [255:0] data_out);
    tap_shift(1'b0, count, data_in, data_out);
  endtask

  // Check each IDCODE field, read from the TAP or the ID register
  task automatic check_idcode_fields(input logic [31:0] value, input string source);
    bit matched;
    matched = 1'b1;
    if (value[31:28] !== IDCODE_VERSION) begin
      fail($sformatf("%s: version field %h, expected %h", source, value[31:28], IDCODE_VERSION));
      matched = 1'b0;
    end
    if (value[27:12] !== IDCODE_DEFAULT[27:12]) begin
      fail($sformatf("%s: part number field %h, expected %h", source, value[27:12], IDCODE_DEFAULT[27:12]));
      matched = 1'b0;
    end
    if (value[11:1] !== IDCODE_DEFAULT[11:1]) begin
      fail($sformatf("%s: manufacturer field %h, expected %h", source, value[11:1], IDCODE_DEFAULT[11:1]));
      matched = 1'b0;
    end
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: bit 0 is %b, expected 1", source, value[0]));
      matched = 1'b0;
    end
    if (matched) progress($sformatf("%s %h", source, value));
  endtask

  task automatic tap_check_idcode(input string when);
    logic [255:0] data_out;
    tap_shift_dr(32, 256'h0, data_out);
    check_idcode_fields(data_out[31:0], {"IDCODE ", when});
  endtask

  // A one-bit register in the scan path delays a pattern by exactly one clock
  task automatic tap_check_bypass(input logic [3:0] instruction);
    logic [3:0] captured;
    logic [255:0] data_out;
    logic [15:0] pattern;
    pattern = 16'hB38F;
    tap_shift_ir(instruction, captured);
    tap_shift_dr(17, {239'h0, 1'b0, pattern}, data_out);
    if (data_out[0] !== 1'b0 || data_out[16:1] !== pattern) begin
      fail($sformatf("IR %b: bypass gave %h from %h", instruction, data_out[16:0], pattern));
    end else begin
      progress($sformatf("IR %b selects a one-bit bypass", instruction));
    end
  endtask

  // Read MBIST_STATUS and check its length: the marker shifted in first must leave right after it
  task automatic tap_read_bist(output logic [255:0] status);
    logic [3:0] captured;
    logic [255:0] data_out;
    int length;
    length = MACROS_PER_ENGINE * engine_count + 2;
    tap_shift_ir(IR_MBIST_STATUS, captured);
    tap_shift_dr(length + 8, 256'hA5, data_out);
    status = data_out & ((256'h1 << length) - 1);
    if (data_out[length +: 8] !== 8'hA5) begin
      fail($sformatf("MBIST_STATUS is not %0d bits long (marker %h)", length, data_out[length +: 8]));
    end
  endtask

  task automatic check_bist_passed();
    logic [255:0] status;
    int failures;
    tap_read_bist(status);
    failures = 0;
    for (int engine = 0; engine < engine_count; engine++) begin
      for (int macro = 0; macro < MACROS_PER_ENGINE; macro++) begin
        if (status[2 + MACROS_PER_ENGINE * engine + macro] !== 1'b0) begin
          failures++;
          fail($sformatf("BIST fail flag set for engine %0d macro %0d", engine, macro));
        end
      end
    end
    if (status[1:0] !== 2'b01) fail($sformatf("MBIST_STATUS DONE/BUSY %b, expected DONE 1 BUSY 0", status[1:0]));
    progress($sformatf("MBIST_STATUS done %b busy %b, %0d of %0d macros failed", status[0], status[1], failures,
                       MACROS_PER_ENGINE * engine_count));
  endtask

  // ---------------------------------------------------------------------------------------------
  // input stream

  task automatic expect_row(input int doc);
    expected_docs.push_back(doc);
  endtask

  // Send one packet; tvalid stays high from the first beat until tready takes it
  task automatic send_document(input int doc);
    bit taken;
    for (int beat = doc_first_beat[doc]; beat < doc_first_beat[doc + 1]; beat++) begin
      while (stream_gaps && random_below(100) < 25 && !stream_abort) begin
        s_axis_tvalid <= 1'b0;
        core_edge();
      end
      if (stream_abort) return;
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat_mem[beat][255:0];
      s_axis_tkeep <= beat_mem[beat][287:256];
      s_axis_tlast <= beat_mem[beat][288];
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk);
        if (stream_abort) begin
          s_axis_tvalid <= 1'b0;
          return;
        end
        if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
        taken = (s_axis_tready === 1'b1);
        if (taken) begin
          beats_accepted++;
          if (doc == measure_doc && beat == doc_first_beat[doc]) begin
            measure_first_cycle = cycle_count;
            measure_first_time = $realtime;
          end
          measure_last_cycle = cycle_count;
          measure_last_time = $realtime;
        end
        core_edge();
      end
    end
    expect_row(doc);
  endtask

  task automatic stream_documents(input int first, input int last);
    stream_active = 1'b1;

    // Align to the core clock first. A caller that last waited on the fabric clock can
    // return just before a core edge, and a beat driven there is taken at that edge
    // while the handshake below only looks at the next one, which sends it twice.
    core_edge();
    for (int doc = first; doc <= last; doc++) begin
      stream_next_doc = doc;
      send_document(doc);
      if (stream_abort) break;
      stream_next_doc = doc + 1;
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
    stream_active = 1'b0;
  endtask

  task automatic start_stream(input int first, input int last);
    stream_abort = 1'b0;
    stream_active = 1'b1;
    fork
      stream_documents(first, last);
    join_none
  endtask

  task automatic wait_rows(input int count, input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (rows_received < count) begin
      core_edge();
      waited++;
      if (waited > max_cycles) fatal($sformatf("%s: %0d rows after %0d cycles, expected %0d", what,
                                              rows_received, max_cycles, count));
    end
  endtask

  // Wait until the stream has ended and every sent document has its row
  task automatic wait_drained(input int max_cycles, input string what);
    int waited;
    waited = 0;
    while (stream_active || expected_docs.size() != 0) begin
      core_edge();
      waited++;
      if (waited > max_cycles) begin
        fatal($sformatf("%s: %0d rows still missing after %0d cycles (%0d rows in)", what, expected_docs.size(),
                        max_cycles, rows_received));
      end
    end
  endtask

  // Watch for rows that nothing asked for
  task automatic check_no_rows(input int cycles, input string what);
    int start_rows;
    start_rows = rows_received;
    repeat (cycles) core_edge();
    if (rows_received != start_rows) fail($sformatf("%s: %0d rows came out", what, rows_received - start_rows));
  endtask

  // ---------------------------------------------------------------------------------------------
  // output stream and scoreboard

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    m_axis_tready <= output_stopped ? 1'b0 : backpressure ? (random_below(100) < 70) : 1'b1;
  end

  // Count a bad row, and stop once rows are so far off that later ones tell nothing
  task automatic report_mismatch(input string message);
    mismatch_count++;
    error_count++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (mismatch_count >= MISMATCH_LIMIT) fatal("too many mismatching rows");
  endtask

  task automatic compare_row(input int doc, input logic [519:0] expected, input logic [519:0] actual);
    logic [63:0] value_expected;
    logic [63:0] value_actual;
    bit null_expected;
    bit null_actual;
    int bad_columns;
    bad_columns = 0;
    for (int column = 0; column < NUM_COLUMNS; column++) begin
      value_expected = expected[64 * column +: 64];
      value_actual = actual[64 * column +: 64];
      null_expected = expected[512 + column];
      null_actual = actual[512 + column];
      if (value_actual !== value_expected || null_actual !== null_expected) begin
        bad_columns++;
        if (mismatch_count < MISMATCH_DETAIL_ROWS) begin
          $display("[%0t] MISMATCH %s document %0d (row %0d) column %0d: expected %h null %0d, got %h null %b",
                   $time, case_name, doc, rows_received, column, value_expected, null_expected, value_actual,
                   actual[512 + column]);
        end
      end
    end
    if (bad_columns == 0) rows_matched++;
    else report_mismatch($sformatf("%s document %0d (row %0d): %0d of 8 columns wrong", case_name, doc,
                                   rows_received, bad_columns));
  endtask

  task automatic check_row(input logic [519:0] actual);
    int doc;
    if (expected_docs.size() == 0) begin
      report_mismatch($sformatf("row %0d came out with no document outstanding", rows_received));
      rows_received++;
      return;
    end
    doc = expected_docs.pop_front();
    if (doc == custom_doc) begin
      if (actual === custom_row_done) begin
        custom_done_count++;
        rows_matched++;
      end else if (actual === custom_row_dropped) begin
        custom_dropped_count++;
        rows_matched++;
      end else begin
        report_mismatch($sformatf("own document (row %0d): expected column 0 of 111 or 222 and 7 nulls, got %h null %b",
                                  rows_received, actual[63:0], actual[519:512]));
      end
    end else begin
      compare_row(doc, rotate_row(row_mem[doc], column_shift), actual);
    end
    rows_received++;
  endtask

  // Sample at the falling edge what the next rising edge transfers
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      out_beat_index = 0;
      out_stalled = 1'b0;
    end else begin
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (out_stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_stalled_data ||
                          m_axis_tuser !== out_stalled_user || m_axis_tlast !== out_stalled_last)) begin
        fail("output beat changed while m_axis_tready was low");
      end
      out_stalled = 1'b0;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (out_beat_index == 0) begin
          if (m_axis_tlast !== 1'b0) fail("m_axis_tlast set on the first beat of a row");
          out_low_data = m_axis_tdata;
          out_low_user = m_axis_tuser;
          out_beat_index = 1;
        end else begin
          if (m_axis_tlast !== 1'b1) fail("m_axis_tlast clear on the second beat of a row");
          if (m_axis_tuser !== out_low_user) begin
            fail($sformatf("m_axis_tuser %h on the second beat, %h on the first", m_axis_tuser, out_low_user));
          end
          out_beat_index = 0;
          check_row({m_axis_tuser, m_axis_tdata, out_low_data});
        end
      end else if (m_axis_tvalid === 1'b1) begin
        out_stalled = 1'b1;
        out_stalled_data = m_axis_tdata;
        out_stalled_user = m_axis_tuser;
        out_stalled_last = m_axis_tlast;
      end
    end
  end

  // No stream port may move while the core is in reset. This level check starts at the second
  // edge after rst_n falls, and the handshake check below covers the first. The reset at time 0
  // is not judged, because the design starts from an unknown state.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
      core_reset_reported = 1'b0;
      core_was_running = 1'b1;
    end
    if (core_was_running && core_reset_edges >= 2 && !core_reset_reported &&
        (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      core_reset_reported = 1'b1;
      fail($sformatf("in core reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
  end

  always @(negedge rst_n) core_reset_fall = $realtime;

  // Sample the stream handshakes 5 ps before every rising clk edge. rst_n is asserted
  // asynchronously, so a beat must not pass even at the first edge after it falls.
  always @(negedge clk) begin
    #(clk_period / 2.0 - 0.005);
    if (core_was_running && rst_n === 1'b0) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0) begin
        reset_transfers++;
        if (reset_transfers <= 8) begin
          fail($sformatf("s_axis beat taken at a clk edge %0.3f ns after rst_n fell (s_axis_tready %b)",
                         $realtime + 0.005 - core_reset_fall, s_axis_tready));
        end else begin
          error_count++;
        end
      end
      if (m_axis_tready === 1'b1 && m_axis_tvalid !== 1'b0) begin
        reset_transfers++;
        if (reset_transfers <= 8) begin
          fail($sformatf("m_axis beat sent at a clk edge %0.3f ns after rst_n fell (m_axis_tvalid %b)",
                         $realtime + 0.005 - core_reset_fall, m_axis_tvalid));
        end else begin
          error_count++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // resets

  // Hold rst_n for its minimum length, or for cycles, and release it on a rising edge. The
  // stream master is reset too, so its packet is cut and what was in flight is dropped from the
  // scoreboard.
  task automatic pulse_core_reset(input int cycles = CORE_RESET_CYCLES);
    core_edge();
    progress("rst_n asserted");
    stream_abort = 1'b1;
    rst_n <= 1'b0;
    s_axis_tvalid <= 1'b0;
    repeat (cycles) core_edge();
    if (stream_active) fatal("stream driver still running in reset");
    stream_abort = 1'b0;
    expected_docs.delete();
    rst_n <= 1'b1;
    progress("rst_n released");
  endtask

  task automatic pulse_fabric_reset();
    progress("hresetn asserted");
    fabric_edge();
    fabric_in_reset = 1'b1;
    hresetn <= 1'b0;
    ahb_idle();
    repeat (FABRIC_RESET_CYCLES) fabric_edge();
    hresetn <= 1'b1;
    fabric_in_reset = 1'b0;
    progress("hresetn released");
  endtask

  // Assert trst_n for one TCK period and release it with TMS low on a falling edge
  task automatic pulse_tap_reset();
    @(negedge tck);
    progress("trst_n asserted");
    trst_n = 1'b0;
    tms = 1'b1;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    tms = 1'b0;
    progress("trst_n released");
    @(posedge tck);
  endtask

  // Apply all three resets at their minimum lengths from whatever state the design is in
  task automatic apply_resets();
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) core_edge();
        rst_n <= 1'b1;
      end
      begin
        hresetn = 1'b0;
        fabric_in_reset = 1'b1;
        repeat (FABRIC_RESET_CYCLES) fabric_edge();
        hresetn <= 1'b1;
        fabric_in_reset = 1'b0;
      end
      begin
        trst_n = 1'b0;
        tms = 1'b1;
        #(TCK_PERIOD);
        @(negedge tck);
        trst_n = 1'b1;
        tms = 1'b0;
      end
    join
  endtask

  // In test mode the core and fabric run on scan_clk, so the resets are counted in its cycles
  task automatic apply_test_mode_resets();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge scan_clk);
      #(DRIVE_DELAY);
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    fabric_in_reset = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  task automatic read_engine_count();
    logic [31:0] status;
    read_status(status);
    engine_count = int'(status[11:8]);
    if (engine_count < 5 || engine_count > 8) fatal($sformatf("STATUS reports %0d engines", engine_count));
    if (engine_count != NUM_ENGINES) fail($sformatf("STATUS reports %0d engines, package %0d", engine_count,
                                                    NUM_ENGINES));
    progress($sformatf("%0d engines", engine_count));
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  task automatic run_workload();
    longint beats;
    longint cycles;
    load_case("workload");
    read_engine_count();
    load_program(0);

    // Measure from the first beat after every window buffer has been filled once
    measure_doc = 2 * engine_count;
    progress($sformatf("streaming %0d documents, measuring from document %0d", doc_count, measure_doc));
    start_stream(0, doc_count - 1);
    wait_drained(100 * beat_count, "workload");
    beats = longint'(beat_count - doc_first_beat[measure_doc]);
    cycles = measure_last_cycle - measure_first_cycle + 1;
    progress($sformatf("%0d beats in %0d cycles from document %0d", beats, cycles, measure_doc));
    $display("FIGURE beats_per_kcycle %0d", beats * 1000 / cycles);
    $display("FIGURE engines %0d", engine_count);
  endtask

  // Keep every engine walking deep paths while its window takes the next documents at the full
  // input rate. The power window starts with the first beat of the third round of documents and
  // ends with the last input beat.
  task automatic run_peak();
    longint beats;
    longint cycles;
    load_case("peak");
    read_engine_count();
    load_program(0);
    measure_doc = 2 * engine_count;
    progress($sformatf("streaming %0d documents, steady from document %0d", doc_count, measure_doc));
    start_stream(0, doc_count - 1);
    wait_drained(100 * beat_count, "peak");
    beats = longint'(beat_count - doc_first_beat[measure_doc]);
    cycles = measure_last_cycle - measure_first_cycle + 1;
    progress($sformatf("%0d beats in %0d cycles from document %0d", beats, cycles, measure_doc));
    if (measure_last_time <= measure_first_time) fail("peak window is empty");
    $display("FIGURE peak_start_ns %0.3f", measure_first_time);
    $display("FIGURE peak_end_ns %0.3f", measure_last_time);
    $display("FIGURE peak_beats_per_kcycle %0d", beats * 1000 / cycles);
  endtask

  task automatic run_random();
    load_case("random");
    read_engine_count();
    load_program(0);
    stream_gaps = 1'b1;
    backpressure = 1'b1;
    progress($sformatf("streaming %0d documents with gaps and back-pressure", doc_count));
    start_stream(0, doc_count - 1);
    wait_drained(100 * beat_count, "random");
  endtask

  // Run each named case in turn, each with its own program
  task automatic run_directed();
    string name;
    int start;
    read_engine_count();
    start = 0;
    for (int index = 0; index <= case_list.len(); index++) begin
      if (index == case_list.len() || case_list[index] == ",") begin
        name = case_list.substr(start, index - 1);
        start = index + 1;
        if (name.len() == 0) continue;
        load_case(name);
        load_program(0);
        start_stream(0, doc_count - 1);
        wait_drained(200 * beat_count + 20000, name);
        progress($sformatf("case %s done, %0d rows in so far", name, rows_received));
      end
    end

    // Finish with the bench's own documents
    build_own_case();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_drained(20000, "own");
    progress($sformatf("case own done, %0d rows in so far", rows_received));

    build_search_case();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_drained(20000, "search");
    progress($sformatf("case search done, %0d rows in so far", rows_received));
  endtask

  task automatic run_ahb();
    logic [255:0] first_step;
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    int held_rows;
    load_case("workload");

    // Take a read, then a write, in the first cycle after hresetn
    ahb_write({20'h0, REG_CTRL}, 32'h1, 1'b0);
    pulse_fabric_reset();
    ahb_read({20'h0, REG_CTRL}, data, 1'b0, 1'b1);
    if (data[0] !== 1'b0) fail($sformatf("CTRL %h in the first cycle after hresetn, HOLD must be 0", data));
    pulse_fabric_reset();
    ahb_write({20'h0, REG_CTRL}, 32'h1, 1'b0, 1'b1);
    ahb_read({20'h0, REG_CTRL}, data, 1'b0, 1'b1);
    if (data[0] !== 1'b1) fail($sformatf("CTRL %h after a write in the first cycle after hresetn", data));
    ahb_write({20'h0, REG_CTRL}, 32'h0, 1'b0, 1'b1);
    ahb_read({20'h0, REG_CTRL}, data, 1'b0, 1'b1);
    if (data[0] !== 1'b0) fail($sformatf("CTRL %h after clearing HOLD", data));
    progress("first-cycle transfers after hresetn done");

    // register map
    ahb_read({20'h0, REG_ID}, data, 1'b0);
    check_idcode_fields(data, "ID register");
    read_engine_count();
    read_status(data);
    if (data !== ((32'(engine_count) << 8) | (32'h1 << STATUS_IDLE))) begin
      fail($sformatf("STATUS %h after reset, expected only IDLE and the engine count", data));
    end

    // Every ERROR case, each leaving the state as it was
    progress("checking ERROR responses");
    ahb_write(32'h0000_0010, 32'h1, 1'b1);
    ahb_read(32'h0000_0010, data, 1'b1);
    ahb_read(32'h0000_07FC, data, 1'b1);
    ahb_write(32'h0000_0400, 32'h1, 1'b1);
    ahb_transfer({20'h0, REG_ID}, 1'b0, HSIZE_BYTE, 32'h0, 1'b0, data, error, aborted, cycles);
    if (!error) fail("byte read of ID gave OKAY");
    ahb_transfer({20'h0, REG_STATUS}, 1'b0, HSIZE_HALF, 32'h0, 1'b0, data, error, aborted, cycles);
    if (!error) fail("halfword read of STATUS gave OKAY");
    ahb_transfer({20'h0, REG_CTRL}, 1'b1, HSIZE_BYTE, 32'h1, 1'b0, data, error, aborted, cycles);
    if (!error) fail("byte write to CTRL gave OKAY");
    ahb_transfer(prog_address(0, 0), 1'b1, HSIZE_HALF, 32'h1, 1'b0, data, error, aborted, cycles);
    if (!error) fail("halfword write to PROG gave OKAY");
    ahb_read({20'h0, REG_CTRL}, data, 1'b0);
    if (data[0] !== 1'b0) fail("byte write to CTRL changed HOLD");
    ahb_read(prog_address(3, 5), data, 1'b1);
    ahb_read(ADDRESS_COMMIT, data, 1'b1);
    ahb_write({20'h0, REG_ID}, 32'h0, 1'b1);
    ahb_write({20'h0, REG_STATUS}, 32'h1F, 1'b1);
    ahb_write(ADDRESS_COMMIT, 32'h0, 1'b1);
    read_status(data);
    if (data !== ((32'(engine_count) << 8) | (32'h1 << STATUS_IDLE))) begin
      fail($sformatf("STATUS %h after the ERROR cases", data));
    end

    // Open a load with one word, then load and commit
    first_step = program_step(0, 0);
    ahb_write(prog_address(0, 0), first_step[31:0], 1'b0);
    check_status(32'h1F, 32'h1 << STATUS_IDLE | 32'h1 << STATUS_LOAD_OPEN, "LOAD_OPEN 1 and PROG_VALID 0");
    load_program(0);
    ahb_write(ADDRESS_COMMIT, 32'h0, 1'b1);
    progress("ERROR responses and load states checked");

    // A program word under traffic is refused and changes nothing
    start_stream(0, doc_count - 1);
    wait_rows(engine_count, 20000, "ahb traffic start");
    check_status(32'h1 << STATUS_IDLE, 32'h0, "IDLE 0 under traffic");
    ahb_write(prog_address(0, 7), 32'h0, 1'b1);
    check_status(32'h1 << STATUS_PROG_VALID | 32'h1 << STATUS_LOAD_OPEN, 32'h1 << STATUS_PROG_VALID,
                 "PROG_VALID 1 after a refused word");
    if (!stream_active) fail("traffic ended before the refused program word");
    wait_rows(4 * engine_count, 20000, "ahb traffic after refused word");

    // Reload under traffic: HOLD, wait for IDLE, load with rotated columns, release
    ahb_write({20'h0, REG_CTRL}, 32'h1, 1'b0);
    wait_status(32'h1 << STATUS_IDLE, 32'h1 << STATUS_IDLE, 4000, "IDLE under HOLD");
    held_rows = rows_received;
    if (!stream_active) fail("traffic ended before HOLD took effect");
    check_no_rows(200, "under HOLD");
    load_program(1);
    column_shift = 1;
    check_no_rows(100, "under HOLD after the reload");
    ahb_write({20'h0, REG_CTRL}, 32'h0, 1'b0);
    progress($sformatf("reloaded under HOLD after %0d rows", held_rows));
    wait_drained(100 * beat_count, "ahb reload");
    if (rows_received <= held_rows) fail("no row came out after the reload");
  endtask

  task automatic run_tap();
    logic [255:0] status;
    logic [3:0] captured;
    load_case("workload");
    read_engine_count();

    // IDCODE is selected by trst_n
    tap_clock(1'b0);
    tap_check_idcode("after trst_n");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b0000);

    // Five TMS ones also reset the TAP and select IDCODE
    tap_shift_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS ones");

    // No BIST has run since reset
    tap_read_bist(status);
    if (status[1:0] !== 2'b00) fail($sformatf("MBIST_STATUS DONE/BUSY %b before any BIST", status[1:0]));

    // Run traffic, then BIST with the TAP reset in the middle of it
    load_program(0);
    start_stream(0, 2 * engine_count - 1);
    wait_drained(40000, "tap traffic");
    progress("MBIST_RUN");
    tap_shift_ir(IR_MBIST_RUN, captured);
    wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 1000, "BIST_BUSY");
    ahb_write(prog_address(0, 0), 32'h0, 1'b1);
    pulse_tap_reset();
    wait_status(32'h1 << STATUS_BIST_BUSY | 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, 20000,
                "BIST_DONE");
    check_bist_passed();
    check_status(32'h1F, 32'h1 << STATUS_IDLE | 32'h1 << STATUS_BIST_DONE,
                 "PROG_VALID 0, LOAD_OPEN 0, BIST_DONE 1 after BIST");

    // Documents wait for a new program
    start_stream(2 * engine_count, 4 * engine_count - 1);
    check_no_rows(1000, "after BIST with no program");
    load_program(2);
    column_shift = 2;
    wait_drained(40000, "tap traffic after BIST");
    check_prog_after_bist();
  endtask

  task automatic run_bist_traffic();
    logic [3:0] captured;
    int rows_before;
    load_case("workload");
    read_engine_count();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_rows(2 * engine_count, 20000, "bist_traffic start");
    progress("MBIST_RUN under traffic");
    tap_shift_ir(IR_MBIST_RUN, captured);
    wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 1000, "BIST_BUSY");
    ahb_write(prog_address(0, 0), 32'h0, 1'b1);
    wait_status(32'h1 << STATUS_BIST_BUSY | 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_DONE, 20000,
                "BIST_DONE");
    rows_before = rows_received;
    progress($sformatf("BIST done after %0d rows, %0d documents sent", rows_before, stream_next_doc));
    if (!stream_active) fail("traffic ended before BIST ran");
    check_bist_passed();
    check_status(32'h1 << STATUS_PROG_VALID, 32'h0, "PROG_VALID 0 after BIST");
    check_no_rows(200, "after BIST with no program");

    // Rows of documents dealt after BIST use the reloaded program
    load_program(3);
    column_shift = 3;
    wait_rows(rows_before + 2 * engine_count, 20000, "bist_traffic after reload");

    // Stop the output until every engine holds two documents, then request BIST again. The
    // rows already dealt must still leave before BIST starts.
    output_stopped = 1'b1;
    repeat (2000) core_edge();
    progress($sformatf("output stopped, %0d documents sent", stream_next_doc));
    tap_shift_ir(IR_BYPASS, captured);
    tap_shift_ir(IR_MBIST_RUN, captured);
    wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 1000, "BIST_BUSY with the output stopped");
    ahb_write(prog_address(0, 0), 32'h0, 1'b1);
    output_stopped = 1'b0;
    progress("output released with BIST pending");
    wait_status(32'h1 << STATUS_BIST_BUSY, 32'h0, 1000, "BIST_BUSY cleared after the rows left");
    rows_before = rows_received;
    progress($sformatf("second BIST done after %0d rows, %0d documents sent", rows_before, stream_next_doc));
    if (!stream_active) fail("traffic ended before the second BIST ran");
    check_bist_passed();
    check_status(32'h1 << STATUS_PROG_VALID, 32'h0, "PROG_VALID 0 after the second BIST");
    load_program(6);
    column_shift = 6;
    wait_drained(100 * beat_count, "bist_traffic after the second reload");
    if (rows_received <= rows_before) fail("no row came out after the second BIST");
  endtask

  task automatic run_reset_core();
    load_case("workload");
    read_engine_count();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_rows(2 * engine_count, 20000, "reset_core start");
    pulse_core_reset();

    // Offer the next packet in the first cycle after the reset
    start_stream(stream_next_doc, doc_count - 1);
    repeat (20) fabric_edge();
    check_status(32'h1 << STATUS_PROG_VALID | 32'h1 << STATUS_LOAD_OPEN, 32'h0, "PROG_VALID 0 after rst_n");
    load_program(4);
    column_shift = 4;
    wait_drained(100 * beat_count, "reset_core after reload");
    check_steps_kept();
    check_program_kept();
    check_stream_in_reset();
    check_prog_after_core_reset();
  endtask

  task automatic run_reset_fabric();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    int cycles;
    int span;
    int commits_done;
    int commits_dropped;
    load_case("workload");
    read_engine_count();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_rows(2 * engine_count, 20000, "reset_fabric start");
    pulse_fabric_reset();
    ahb_write({20'h0, REG_CTRL}, 32'h1, 1'b0, 1'b1);
    ahb_read({20'h0, REG_CTRL}, data, 1'b0, 1'b1);
    if (data[0] !== 1'b1) fail($sformatf("CTRL %h after a write in the first cycle after hresetn", data));
    ahb_write({20'h0, REG_CTRL}, 32'h0, 1'b0, 1'b1);
    check_status(32'h1 << STATUS_PROG_VALID, 32'h1 << STATUS_PROG_VALID, "PROG_VALID kept through hresetn");
    if (!stream_active) fail("traffic ended before hresetn");
    wait_drained(100 * beat_count, "reset_fabric traffic");

    // Set up the own program: step 1 END, step 0 LEAF "left", so words 1 to 7 stay staged
    add_custom_document();
    commits_done = 0;
    commits_dropped = 0;
    progress("hresetn across program-word transfers");
    wait_status(32'h1 << STATUS_IDLE, 32'h1 << STATUS_IDLE, 4000, "IDLE");
    write_step(1, '0);
    write_step(0, custom_step(KEY_LEFT));
    ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0, 1'b1);
    ahb_write(prog_address(0, 0), KEY_LEFT, 1'b0);
    ahb_transfer(prog_address(0, 0), 1'b1, HSIZE_WORD, KEY_LEFT, 1'b1, data, error, aborted, span);
    progress($sformatf("a program word takes %0d hclk cycles", span));
    ahb_write(prog_address(0, 7), 32'h0, 1'b0, 1'b1);
    ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0, 1'b1);

    // Each reset offset k counts the hclk edges that the fabric runs after taking the address
    for (int target = 0; target < 3; target++) begin
      for (int offset = -1; offset <= span + 4; offset++) begin
        if (target == 0) begin
          ahb_write(prog_address(0, 0), KEY_LEFT, 1'b0);
        end else begin
          ahb_write(prog_address(0, 0), KEY_LEFT, 1'b0);
          ahb_write(prog_address(0, 7), 32'h0, 1'b0, 1'b1);
          if (target == 1) ahb_write(prog_address(0, 0), KEY_RITE, 1'b0, 1'b1);
        end
        fabric_edge();
        fork
          begin
            if (target == 0) ahb_transfer(prog_address(0, 0), 1'b1, HSIZE_WORD, KEY_RITE, 1'b1, data, error,
                                          aborted, cycles);
            else if (target == 1) ahb_transfer(prog_address(0, 7), 1'b1, HSIZE_WORD, 32'h0, 1'b1, data, error,
                                               aborted, cycles);
            else ahb_transfer(ADDRESS_COMMIT, 1'b1, HSIZE_WORD, 32'h0, 1'b1, data, error, aborted, cycles);
          end
          begin
            if (offset >= 0) repeat (offset + 1) fabric_edge();
            fabric_in_reset = 1'b1;
            hresetn <= 1'b0;
            repeat (FABRIC_RESET_CYCLES) fabric_edge();
          end
        join
        if (!aborted && error) fail($sformatf("target %0d offset %0d: ERROR before the reset", target, offset));
        ahb_idle();
        hresetn <= 1'b1;
        fabric_in_reset = 1'b0;

        // Finish the step and commit in the first cycle after the reset
        if (target == 0) ahb_write(prog_address(0, 7), 32'h0, 1'b0, 1'b1);
        if (target == 2) begin
          repeat (40) fabric_edge();
          read_status(status);
          if (status[STATUS_PROG_VALID] == status[STATUS_LOAD_OPEN]) begin
            fail($sformatf("offset %0d: COMMIT cut by hresetn left STATUS %h", offset, status));
          end
          if (status[STATUS_PROG_VALID]) begin
            commits_done++;
          end else begin
            commits_dropped++;
            ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0, 1'b1);
          end
        end else begin
          ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0, target == 1);
        end
        stream_documents(custom_doc, custom_doc);
        wait_drained(4000, $sformatf("program word reset, target %0d offset %0d", target, offset));
      end
      if (target == 2) progress($sformatf("COMMIT: %0d done, %0d dropped", commits_done, commits_dropped));
      else progress($sformatf("word %0d: %0d done, %0d dropped", target == 0 ? 0 : 7, custom_done_count,
                              custom_dropped_count));
      custom_done_count = 0;
      custom_dropped_count = 0;
    end
  endtask

  task automatic run_reset_tap();
    logic [3:0] captured;
    logic [255:0] data_out;
    logic unused;
    load_case("workload");
    read_engine_count();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_rows(2 * engine_count, 20000, "reset_tap start");

    // Cut a BYPASS shift with trst_n, then read IDCODE at once
    tap_shift_ir(IR_BYPASS, captured);
    tap_clock(1'b1);
    tap_clock(1'b0);
    tap_clock(1'b0);
    repeat (3) tap_step(1'b0, 1'b1, unused);
    pulse_tap_reset();
    tap_check_idcode("in the first cycle after trst_n");
    if (!stream_active) fail("traffic ended before trst_n");
    check_status(32'h1 << STATUS_PROG_VALID, 32'h1 << STATUS_PROG_VALID, "PROG_VALID kept through trst_n");
    wait_drained(100 * beat_count, "reset_tap traffic");
  endtask

  task automatic run_reset_all();
    logic [31:0] data;
    load_case("workload");
    read_engine_count();
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_rows(2 * engine_count, 20000, "reset_all start");
    progress("all three resets asserted");
    fork
      pulse_core_reset();
      pulse_fabric_reset();
      pulse_tap_reset();
    join
    progress("all three resets released");
    tap_check_idcode("after all resets");
    ahb_read({20'h0, REG_ID}, data, 1'b0);
    check_idcode_fields(data, "ID register after all resets");
    check_status(32'h1F, 32'h1 << STATUS_IDLE, "only IDLE after all resets");
    start_stream(stream_next_doc, stream_next_doc + 4 * engine_count - 1);
    load_program(5);
    column_shift = 5;
    wait_drained(100 * beat_count, "reset_all after reload");
  endtask

  // Write PROG word 0 with its address phase at points around the rise of rst_n. The core must
  // answer once it has left reset, so every word is accepted and opens a new load.
  task automatic check_prog_after_core_reset();
    real points [15] = '{-7.0, -4.0, -1.5, -0.5, 0.5, 1.5, 2.5, 3.5, 4.5, 5.5, 8.0, 12.0, 18.0, 24.0, 31.0};
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    int cycles;
    int refused;
    realtime rise_planned;
    realtime rise_time;
    realtime address_time;
    real offset;
    progress("PROG word 0 around the rise of rst_n");
    refused = 0;
    foreach (points[point]) begin
      core_edge();
      rise_planned = $realtime + CORE_RESET_CYCLES * clk_period;
      rst_n <= 1'b0;
      fork
        begin
          repeat (CORE_RESET_CYCLES) core_edge();
          rst_n <= 1'b1;
          rise_time = $realtime;
        end
        begin
          // Start the address phase on the hclk edge nearest the point
          fabric_edge();
          while ($realtime - DRIVE_DELAY + HCLK_PERIOD < rise_planned + points[point] - HCLK_PERIOD / 2.0) begin
            fabric_edge();
          end
          address_time = $realtime - DRIVE_DELAY + HCLK_PERIOD;
          ahb_transfer(prog_address(0, 0), 1'b1, HSIZE_WORD, KEY_LEFT, 1'b1, data, error, aborted, cycles);
        end
      join
      offset = address_time - rise_time;
      if (aborted) fatal("program word cut by hresetn");

      // Give STATUS its 4 hclk cycles of lag
      repeat (4) fabric_edge();
      read_status(status);
      if (error) begin
        refused++;
        fail($sformatf("PROG word 0 refused, address phase %0.3f ns from the rise of rst_n", offset));
      end else begin
        progress($sformatf("PROG word 0 OKAY after %0d hclk cycles, address phase %0.3f ns from the rise of rst_n",
                           cycles, offset));
      end
      if (status[STATUS_LOAD_OPEN] !== 1'b1 || status[STATUS_PROG_VALID] !== 1'b0) begin
        fail($sformatf("STATUS %h after PROG word 0 at %0.3f ns, expected LOAD_OPEN 1 and PROG_VALID 0", status,
                       offset));
      end
    end
    progress($sformatf("rst_n: %0d of %0d words refused", refused, $size(points)));
  endtask

  // Write PROG word 0 right after the first STATUS read with BIST_BUSY 0, or a few hclk cycles
  // later. Each wait needs a BIST of its own.
  task automatic check_prog_after_bist();
    int waits [3] = '{0, 1, 3};
    logic [31:0] data;
    logic [31:0] status;
    logic [3:0] captured;
    bit error;
    bit aborted;
    int cycles;
    int refused;
    int reads;
    realtime update_time;
    realtime last_busy_time;
    realtime first_idle_time;
    real last_busy_cycles;
    real first_idle_cycles;
    real limit_cycles;
    refused = 0;
    limit_cycles = MARCH_CYCLES + BIST_ALLOWANCE_CLK +
                   (BIST_ALLOWANCE_TCK * TCK_PERIOD + BIST_ALLOWANCE_HCLK * HCLK_PERIOD) / clk_period;
    foreach (waits[index]) begin
      tap_shift_ir(IR_BYPASS, captured);
      progress("MBIST_RUN");

      // The shift ends on the tck edge that leaves Update-IR
      tap_shift_ir(IR_MBIST_RUN, captured);
      update_time = $realtime;
      wait_status(32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_BIST_BUSY, 1000, "BIST_BUSY");
      last_busy_time = read_sample_time;

      // Poll STATUS back to back
      reads = 0;
      do begin
        ahb_read({20'h0, REG_STATUS}, status, 1'b0, 1'b1);
        reads++;
        if (status[STATUS_BIST_BUSY] !== 1'b0) last_busy_time = read_sample_time;
        if (reads > 4000) fatal("BIST_BUSY still 1 after 4000 STATUS reads");
      end while (status[STATUS_BIST_BUSY] !== 1'b0);
      first_idle_time = read_sample_time;

      // Check the BIST length against the march
      last_busy_cycles = (last_busy_time - update_time) / clk_period;
      first_idle_cycles = (first_idle_time - update_time) / clk_period;
      progress($sformatf("BIST_BUSY last read 1 at %0.1f and first read 0 at %0.1f clk cycles after the update",
                         last_busy_cycles, first_idle_cycles));
      if (first_idle_cycles < MARCH_CYCLES) begin
        fail($sformatf(
            "BIST_BUSY fell %0.1f clk cycles after the MBIST_RUN update, expected at least %0d for the march",
            first_idle_cycles, MARCH_CYCLES));
      end
      if (last_busy_cycles > limit_cycles) begin
        fail($sformatf(
            "BIST_BUSY still 1 at %0.1f clk cycles after the MBIST_RUN update, expected at most %0.1f with crossings",
            last_busy_cycles, limit_cycles));
      end
      repeat (waits[index]) fabric_edge();
      ahb_transfer(prog_address(0, 0), 1'b1, HSIZE_WORD, KEY_LEFT, 1'b1, data, error, aborted, cycles);
      if (aborted) fatal("program word cut by hresetn");
      repeat (4) fabric_edge();
      read_status(status);
      if (error) begin
        refused++;
        fail($sformatf("PROG word 0 refused %0d hclk cycles after STATUS showed BIST_BUSY 0", waits[index]));
      end else begin
        progress($sformatf("PROG word 0 OKAY %0d hclk cycles after STATUS showed BIST_BUSY 0", waits[index]));
      end
      if ((status & 32'h1F) != (32'h1 << STATUS_IDLE | 32'h1 << STATUS_BIST_DONE | 32'h1 << STATUS_LOAD_OPEN)) begin
        fail($sformatf("STATUS %h after PROG word 0 following BIST, expected IDLE, BIST_DONE and LOAD_OPEN", status));
      end
    end
    progress($sformatf("BIST: %0d of %0d words refused", refused, $size(waits)));
  endtask

  // Load a three-step program, reset the core, and write step 2 alone before COMMIT. Steps 0
  // and 1 must still hold their LEAFs.
  task automatic check_steps_kept();
    build_key_case(engine_count, 1'b0);
    column_shift = 0;
    load_program(0);
    start_stream(0, doc_count - 1);
    wait_drained(4000, "key case before rst_n");
    progress($sformatf("%0d rows before rst_n, %0d matched", rows_received, rows_matched));
    pulse_core_reset();

    // Stay clear of the first cycles after the reset, which check_prog_after_core_reset covers
    repeat (20) fabric_edge();
    wait_status(32'h1 << STATUS_IDLE | 32'h1 << STATUS_BIST_BUSY, 32'h1 << STATUS_IDLE, 100, "IDLE");
    check_status(32'h1 << STATUS_PROG_VALID | 32'h1 << STATUS_LOAD_OPEN, 32'h0, "PROG_VALID 0 after rst_n");
    progress("writing step 2 alone");
    write_step(2, program_mem[2]);
    ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0, 1'b1);
    check_status(32'h1 << STATUS_PROG_VALID | 32'h1 << STATUS_LOAD_OPEN, 32'h1 << STATUS_PROG_VALID,
                 "PROG_VALID 1 and LOAD_OPEN 0 after COMMIT");
    start_stream(0, doc_count - 1);
    wait_drained(4000, "key case after rst_n and step 2");
    progress($sformatf("%0d rows in all, %0d matched", rows_received, rows_matched));
  endtask

  // Load the key case, reset the core, and open a new load with one word from 0 to 6, which
  // writes only the staging register. COMMIT must then bring back the steps that rst_n kept.
  task automatic check_program_kept();
    int holds [3] = '{16, 23, 19};
    logic [31:0] status;
    logic [31:0] data;
    int step;
    int word;
    build_key_case(engine_count, 1'b0);
    column_shift = 0;
    foreach (holds[round]) begin
      case_name = $sformatf("keys round %0d", round);
      load_program(0);
      start_stream(0, doc_count - 1);
      wait_drained(4000, $sformatf("program kept round %0d before rst_n", round));
      progress($sformatf("%0d rows before rst_n, %0d matched", rows_received, rows_matched));
      pulse_core_reset(holds[round]);
      progress($sformatf("rst_n held for %0d clk cycles", holds[round]));

      // Open a load with one staging word
      repeat (60) core_edge();
      word = random_below(7);
      step = random_below(PROG_WORDS);
      data = next_random();
      progress($sformatf("writing PROG word %0d of step %0d alone, data %h", word, step, data));
      ahb_write(prog_address(step, word), data, 1'b0);
      repeat (4) fabric_edge();
      read_status(status);
      if (status[STATUS_LOAD_OPEN] !== 1'b1 || status[STATUS_PROG_VALID] !== 1'b0) begin
        fail($sformatf("STATUS %h after PROG word %0d, expected LOAD_OPEN 1 and PROG_VALID 0", status, word));
      end

      // Commit the kept program
      ahb_write(ADDRESS_COMMIT, 32'h0, 1'b0);
      repeat (4) fabric_edge();
      check_status(32'h1 << STATUS_PROG_VALID | 32'h1 << STATUS_LOAD_OPEN, 32'h1 << STATUS_PROG_VALID,
                   "PROG_VALID 1 and LOAD_OPEN 0 after COMMIT");
      start_stream(0, doc_count - 1);
      wait_drained(4000, $sformatf("program kept round %0d after COMMIT", round));
      progress($sformatf("%0d rows in all, %0d matched", rows_received, rows_matched));
    end
  endtask

  // Assert rst_n at 14 points inside a clk period under full traffic in both directions. The
  // stream master keeps its beat offered through the reset, so that a wrong handshake shows.
  task automatic check_stream_in_reset();
    real offset;
    int last;
    int waited;
    build_key_case(1024, 1'b1);
    column_shift = 0;
    load_program(0);
    start_stream(0, doc_count - 1);
    for (int reset = 0; reset < 14; reset++) begin
      wait_rows(rows_received + 2 * engine_count, 20000, $sformatf("traffic before rst_n pulse %0d", reset));
      offset = 0.04 + 0.045 * reset;

      // Wait for the first beat of a row, so that its second beat is offered at the first edge
      // in reset
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 2000) fatal($sformatf("no row leaving before rst_n pulse %0d", reset));
      end while (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b1 || m_axis_tlast !== 1'b0);

      // Assert and release rst_n away from the clk edges
      @(posedge clk);
      #(offset);
      rst_n <= 1'b0;
      repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
      stream_abort = 1'b1;
      @(posedge clk);
      #(offset);
      if (stream_active) fatal("stream driver still running in reset");
      expected_docs.delete();
      stream_abort = 1'b0;
      rst_n <= 1'b1;
      progress($sformatf("rst_n pulse %0d, %0.3f ns after the clk edge, %0d transfers in reset so far", reset,
                         offset, reset_transfers));

      // Reload, then offer the packet that the reset cut
      load_program(0);
      last = reset == 13 ? stream_next_doc + 4 * engine_count - 1 : doc_count - 1;
      if (last >= doc_count) fatal("key case ran out of documents");
      start_stream(stream_next_doc, last);
    end
    wait_drained(20000, "stream after the last rst_n pulse");
    progress($sformatf("%0d stream transfers at clk edges with rst_n low", reset_transfers));
  endtask

  // Check the stream ports in test mode with scan_en low, where the core runs on scan_clk and
  // rst_n reaches it without its synchronizer
  task automatic run_test_mode();
    int cycles;
    cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge scan_clk);
      cycles++;
      if (cycles > CORE_RESET_CYCLES) fatal($sformatf("s_axis_tready still %b %0d scan_clk cycles after rst_n", s_axis_tready, cycles));
    end
    progress($sformatf("s_axis_tready rose %0d scan_clk cycles after rst_n", cycles));
    repeat (4 * CORE_RESET_CYCLES) begin
      @(negedge scan_clk);
      if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0) begin
        fail($sformatf("in test mode: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        break;
      end
    end
    tap_clock(1'b0);
    tap_check_idcode("in test mode");
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    error_count = 0;
    mismatch_count = 0;
    engine_count = NUM_ENGINES;
    beat_count = 0;
    doc_count = 0;
    program_last = 0;
    custom_doc = -1;
    custom_dropped_count = 0;
    custom_done_count = 0;
    custom_row_done = '0;
    custom_row_dropped = '0;
    column_shift = 0;
    rows_received = 0;
    rows_matched = 0;
    out_beat_index = 0;
    out_low_data = '0;
    out_low_user = '0;
    out_stalled = 1'b0;
    out_stalled_data = '0;
    out_stalled_user = '0;
    out_stalled_last = 1'b0;
    backpressure = 1'b0;
    output_stopped = 1'b0;
    stream_active = 1'b0;
    stream_abort = 1'b0;
    stream_gaps = 1'b0;
    stream_next_doc = 0;
    beats_accepted = 0;
    measure_doc = -1;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    measure_first_time = 0;
    measure_last_time = 0;
    cycle_count = 0;
    core_reset_edges = 0;
    core_reset_reported = 1'b0;
    core_was_running = 1'b0;
    fabric_in_reset = 1'b1;
    reset_transfers = 0;
    core_reset_fall = 0;
    case_name = "none";

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_list)) begin
      case_list = "directed_keys,directed_offsets,directed_stream,limits,directed_round";
    end
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    random_state = random_state * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $timeformat(-9, 2, " ns", 0);
    #1;
    progress($sformatf("test %s, core clock %0.3f ns", test_name, clk_period));

    // Time out every run
    fork
      begin
        #(test_name == "tap" || test_name == "bist_traffic" ? 60000.0 : 40000.0);
        fatal("watchdog expired");
      end
    join_none

    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      fork
        apply_test_mode_resets();
        begin
          repeat (2) @(posedge scan_clk);
          @(negedge scan_clk);
          if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
            fail($sformatf("in test-mode reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
          end
        end
      join
    end else begin
      apply_resets();
    end
    progress("resets released");
    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "random": run_random();
      "directed": run_directed();
      "ahb": run_ahb();
      "tap": run_tap();
      "bist_traffic": run_bist_traffic();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_tap": run_reset_tap();
      "reset_all": run_reset_all();
      "test_mode": run_test_mode();
      default: fatal({"unknown test ", test_name});
    endcase
    check_no_rows(100, "at the end");
    if (expected_docs.size() != 0) fail($sformatf("%0d rows never came out", expected_docs.size()));
    finish_run();
  end

endmodule
