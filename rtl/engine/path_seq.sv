// Path sequencer

module path_seq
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
  output logic                                     item_close
);

  localparam int WALKS = 3;
  localparam int KEY_BITS = 8 * KEY_BYTES_MAX;

  typedef enum logic [2:0] {
    OP_CLOSE,
    OP_TABLE,
    OP_GROUP,
    OP_VERIFY,
    OP_SCALAR,
    OP_LEAF
  } op_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_BUSY,
    WALK_VERIFY,
    WALK_PREPARE,
    WALK_PLACE,
    WALK_GROUP
  } walk_state_t;

  // Lane rows of an 8-byte aligned read
  // Lanes below the start lane wrap to the next row.
  function automatic logic [LANES-1:0][7:0] lane_rows(input logic [9:0] address);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rows[lane] = address[9:2] + 8'(2'(lane) < address[1:0]);
    end
  endfunction

  // Key positions that one 32-byte read moves on, modulo the key length
  function automatic logic [4:0] read_step(input logic [4:0] length);
    case (length)
      5'd5: return 5'd2;
      5'd6: return 5'd2;
      5'd7: return 5'd4;
      5'd9: return 5'd5;
      5'd10: return 5'd2;
      5'd11: return 5'd10;
      5'd12: return 5'd8;
      5'd13: return 5'd6;
      5'd14: return 5'd4;
      5'd15: return 5'd2;
      5'd17: return 5'd15;
      5'd18: return 5'd14;
      5'd19: return 5'd13;
      5'd20: return 5'd12;
      5'd21: return 5'd11;
      5'd22: return 5'd10;
      default: return 5'd0;
    endcase
  endfunction

  // Document
  logic                       doc_active;
  logic                       doc_buffer;
  logic [13:0]                doc_size;
  logic [13:0]                room_size;
  logic                       doc_slot;
  logic                       launching;
  logic [9:0]                 root_table;
  logic [LANES-1:0][7:0]      root_rows;
  logic [3:0]                 next_path;
  logic [PROG_ADDR_BITS-1:0]  next_start;
  logic                       doc_start;
  logic [1:0]                 buffer_seen;
  logic [1:0]                 buffer_root_ok;
  logic [1:0][LANES-1:0][7:0] buffer_root_rows;
  logic                       root_ok;
  logic                       launch_done;

  // Walks
  walk_state_t                walk_state [WALKS];
  logic [PROG_ADDR_BITS-1:0]  walk_step [WALKS];
  logic [PROG_ADDR_BITS-1:0]  walk_leaf [WALKS];
  logic [KEY_BITS-1:0]        walk_key [WALKS];
  logic [4:0]                 walk_length [WALKS];
  logic [2:0]                 walk_column [WALKS];
  logic [1:0]                 walk_cast [WALKS];
  logic [4:0]                 walk_scale [WALKS];
  logic [9:0]                 walk_table [WALKS];
  logic [9:0]                 walk_entries [WALKS];
  logic [9:0]                 walk_low [WALKS];
  logic [9:0]                 walk_high [WALKS];
  logic [9:0]                 walk_group [WALKS];
  logic [10:0]                walk_span_sum [WALKS];
  logic                       walk_narrow [WALKS];
  logic [LANES-1:0]           walk_group_valid [WALKS];
  logic                       walk_group_more [WALKS];
  logic [LANES-1:0][7:0]      walk_pending_rows [WALKS];
  logic [10:0]                walk_pending [WALKS];
  logic [7:0]                 walk_shift [WALKS];
  logic [4:0]                 walk_phase [WALKS];
  logic [4:0]                 walk_back [WALKS];
  logic [4:0]                 walk_phase_forward [WALKS];
  logic [4:0]                 walk_phase_back [WALKS];
  logic [1:0]                 walk_reads [WALKS];
  logic [2:0]                 walk_count [WALKS];
  logic [LANES-1:0][12:0]     walk_value [WALKS];
  logic [LANES-1:0]           walk_object [WALKS];
  logic [LANES-1:0]           walk_table_ok [WALKS];
  logic [LANES-1:0]           walk_linked [WALKS];
  logic [LANES-1:0]           walk_mismatch [WALKS];
  logic                       walk_run_more [WALKS];
  logic [9:0]                 walk_run_next [WALKS];
  logic [4:0]                 next_phase [WALKS];
  logic [4:0]                 next_back [WALKS];
  logic [WALKS-1:0]           walk_idle;
  logic [WALKS-1:0]           walk_request;
  logic [1:0]                 active_walks;

  // Address stage
  logic                       a_valid;
  op_t                        a_kind;
  logic [1:0]                 a_walk;
  logic                       a_last;
  logic                       a_read;
  logic [LANES-1:0][7:0]      a_rows;
  logic [10:0]                a_address;
  logic [2:0]                 a_offset;
  logic                       a_step_read;
  logic [PROG_ADDR_BITS-1:0]  a_step_address;
  logic [LANES-1:0][4:0]      a_phase_copy;
  logic [LANES-1:0][4:0]      a_back;
  logic [7:0]                 a_shift;
  logic [1:0]                 a_cast;
  logic [4:0]                 a_scale;
  logic [2:0]                 a_column;
  logic [PROG_ADDR_BITS-1:0]  a_leaf;
  logic [KEY_BITS-1:0]        a_key;
  logic [4:0]                 a_length;
  logic [2:0]                 a_count;

  // Macro stage
  logic                       m_valid;
  op_t                        m_kind;
  logic [1:0]                 m_walk;
  logic                       m_last;
  logic [10:0]                m_address;
  logic [2:0]                 m_offset;
  logic                       m_step_read;
  logic [5:0]                 m_room;
  logic [1:0]                 m_cast;
  logic [4:0]                 m_scale;
  logic [2:0]                 m_column;
  logic [PROG_ADDR_BITS-1:0]  m_leaf;

  // Compare stage
  logic                       c_valid;
  op_t                        c_kind;
  logic [1:0]                 c_walk;
  logic                       c_last;
  logic [10:0]                c_address;
  logic [LANES-1:0][10:0]     c_entry_address;
  logic [2:0]                 c_offset;
  logic [5:0]                 c_room;
  logic [1:0]                 c_cast;
  logic [4:0]                 c_scale;
  logic [2:0]                 c_column;
  logic [PROG_ADDR_BITS-1:0]  c_tag_leaf;

  // Next address stage
  logic                       n_valid;
  op_t                        n_kind;
  logic [1:0]                 n_walk;
  logic                       n_last;
  logic                       n_read;
  logic [LANES-1:0][7:0]      n_rows;
  logic [10:0]                n_address;
  logic [2:0]                 n_offset;
  logic                       n_step_read;
  logic [PROG_ADDR_BITS-1:0]  n_step_address;
  logic [4:0]                 n_phase;
  logic [7:0]                 n_shift;

  // Count the walks in flight
  always_comb begin
    active_walks = '0;
    for (int walk = 0; walk < WALKS; walk++) begin
      walk_idle[walk] = walk_state[walk] == WALK_IDLE;
      walk_request[walk] = walk_state[walk] == WALK_VERIFY || walk_state[walk] == WALK_GROUP;
      active_walks = active_walks + 2'(!walk_idle[walk]);
    end
  end

  assign launch_done = next_path == path_count;

  logic [1:0]                 c_slot;
  logic [31:0]                c_prefix;
  logic [4:0]                 c_length;
  logic [PROG_ADDR_BITS-1:0]  c_step;
  logic [PROG_ADDR_BITS-1:0]  c_leaf;
  logic [9:0]                 c_low;
  logic [9:0]                 c_high;
  logic [9:0]                 c_group;
  logic [LANES-1:0]           c_group_valid;
  logic                       c_group_more;
  logic [2:0]                 c_count;
  logic [LANES-1:0][12:0]     c_value;
  logic [LANES-1:0]           c_object;
  logic [LANES-1:0]           c_table_ok;
  logic [LANES-1:0]           c_linked;
  logic [LANES-1:0]           c_mismatch;
  logic                       c_run_more;
  logic [9:0]                 c_run_next;

  // Select the context of the walk in this stage
  // The unused walk code 3 reads walk 2, so that every select stays inside the arrays.
  assign c_slot = {c_walk[1], c_walk[0] && !c_walk[1]};

  assign c_prefix = walk_key[c_slot][31:0];
  assign c_length = walk_length[c_slot];
  assign c_step = walk_step[c_slot];
  assign c_leaf = walk_leaf[c_slot];
  assign c_low = walk_low[c_slot];
  assign c_high = walk_high[c_slot];
  assign c_group = walk_group[c_slot];
  assign c_group_valid = walk_group_valid[c_slot];
  assign c_group_more = walk_group_more[c_slot];
  assign c_count = walk_count[c_slot];
  assign c_value = walk_value[c_slot];
  assign c_object = walk_object[c_slot];
  assign c_table_ok = walk_table_ok[c_slot];
  assign c_linked = walk_linked[c_slot];
  assign c_mismatch = walk_mismatch[c_slot];
  assign c_run_more = walk_run_more[c_slot];
  assign c_run_next = walk_run_next[c_slot];

  // Split the row into entries
  logic [LANES-1:0][12:0]     entry_value;
  logic [LANES-1:0][12:0]     entry_key;
  logic [LANES-1:0]           entry_object;
  logic [LANES-1:0][LANES-1:0][7:0] value_rows;
  logic [LANES-1:0][LANES-1:0][7:0] key_rows;
  logic [LANES-1:0][LANES-1:0][7:0] key_next_rows;
  logic [LANES-1:0]           entry_table_ok;
  logic [LANES-1:0]           entry_key_inside;

  always_comb begin
    for (int entry = 0; entry < LANES; entry++) begin
      entry_value[entry] = read_data[64*entry + 32 + ENTRY_VALUE_LSB +: OFFSET_BITS];
      entry_key[entry] = read_data[64*entry + 32 + ENTRY_KEY_LSB +: OFFSET_BITS];
      entry_object[entry] = read_data[64*entry + 32 + ENTRY_OBJECT_BIT];
      value_rows[entry] = lane_rows(entry_value[entry][12:3]);
      key_rows[entry] = lane_rows(entry_key[entry][12:3]);
      key_next_rows[entry] = lane_rows(entry_key[entry][12:3] + 10'd4);
      entry_table_ok[entry] = entry_object[entry]
                           && entry_value[entry][2:0] == 3'd0
                           && 14'(entry_value[entry]) + 14'd8 <= doc_size;
      entry_key_inside[entry] = 14'(entry_key[entry]) + 14'(c_length) <= doc_size;
    end
  end

  // Compare the step key with the four entries
  logic [LANES-1:0]           greater;
  logic [LANES-1:0]           equal;
  logic [BEAT_BITS-1:0]       expected;
  logic [LANES-1:0][31:0]     candidate_bytes;
  logic [LANES-1:0]           mismatch;

  key_cmp u_key_cmp (
    .row(read_data),
    .key_prefix(c_prefix),
    .key_length(c_length),
    .greater(greater),
    .equal(equal),
    .expected(expected),
    .candidate_bytes(candidate_bytes),
    .room(c_room),
    .mismatch(mismatch)
  );

  // Check the table from its first entry
  logic                       is_table;
  logic                       is_group;
  logic                       is_verify;
  logic [12:0]                first_key;
  logic                       table_ok;
  logic [9:0]                 table_entries;
  logic                       table_more;
  logic [LANES-1:0]           valid;
  logic [9:0]                 group_start;
  logic [9:0]                 low_now;
  logic [9:0]                 group_high;

  // Decode the operation a stage early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_table <= 1'b0;
      is_group <= 1'b0;
      is_verify <= 1'b0;
    end else begin
      is_table <= m_valid && m_kind == OP_TABLE;
      is_group <= m_valid && m_kind == OP_GROUP;
      is_verify <= m_valid && m_kind == OP_VERIFY;
    end
  end
  assign first_key = entry_key[0];
  assign table_ok = 11'(first_key[12:3]) > c_address
                 && first_key[2:0] == 3'd0
                 && 14'(first_key) <= doc_size;
  assign table_entries = first_key[12:3] - c_address[9:0];

  // Compare the first key offset with the table's later entries
  // The entry addresses come added from the macro stage, to keep adders off this stage.
  always_comb begin
    for (int entry = 0; entry < LANES; entry++) begin
      if (is_table) begin
        valid[entry] = table_ok && (entry == 0 || 11'(first_key[12:3]) > c_entry_address[entry]);
      end else begin
        valid[entry] = c_group_valid[entry];
      end
    end
  end

  assign table_more = 11'(first_key[12:3]) > c_entry_address[0];

  assign group_start = is_table ? '0 : c_group;
  assign low_now = is_table ? '0 : c_low;
  assign group_high = (c_high > c_group + 10'd4) ? c_high : c_group + 10'd4;

  // Find the lower bound by prefix and length
  // The first entry that is not below the key either starts the candidates or shows the key is missing.
  logic [LANES-1:0]           stop;
  logic [LANES-1:0]           first;
  logic [LANES-1:0]           run;
  logic                       any_stop;
  logic                       first_valid;
  logic                       first_equal;
  logic                       go_left;
  logic [9:0]                 group_end;
  logic                       more_entries;
  logic                       short_key;
  logic                       long_key;

  assign stop = ~valid | ~greater;

  always_comb begin
    for (int entry = 0; entry < LANES; entry++) begin
      first[entry] = stop[entry];
      for (int earlier = 0; earlier < entry; earlier++) begin
        first[entry] = first[entry] && !stop[earlier];
      end
    end
  end

  assign run[0] = first[0] && valid[0] && equal[0];

  for (genvar entry = 1; entry < LANES; entry++) begin : g_run
    assign run[entry] = (first[entry] || run[entry-1]) && valid[entry] && equal[entry];
  end

  assign any_stop = |stop;
  assign first_valid = |(first & valid);
  assign first_equal = |(first & valid & equal);
  assign go_left = is_group && first[0] && valid[0] && c_group != c_low;
  assign group_end = group_start + 10'd4;
  assign more_entries = is_table ? table_more : c_group_more;
  assign short_key = c_length <= 5'd4;
  assign long_key = c_length > 5'(KEY_BYTES_MAX);

  // Decide the table and group reads
  logic                       search_on;
  logic                       search_miss;
  logic                       search_short_hit;
  logic                       search_verify;

  assign search_on = ((!any_stop && more_entries) || go_left) && !long_key;
  assign search_miss = (is_table && !table_ok)
                    || long_key
                    || (!any_stop && !more_entries)
                    || (any_stop && !first_valid)
                    || (first_valid && !first_equal && !go_left)
                    || (first_equal && !go_left && short_key && !(|(first & entry_key_inside)));
  assign search_short_hit = first_equal && !go_left && short_key && |(first & entry_key_inside) && !long_key;
  assign search_verify = first_equal && !go_left && !short_key && !long_key;

  // Line up the candidates from the first one
  logic [LANES-1:0][12:0]     shifted_value;
  logic [LANES-1:0][12:0]     shifted_key;
  logic [LANES-1:0]           shifted_object;
  logic [LANES-1:0]           shifted_table_ok;
  logic [2:0]                 run_count;
  logic [12:0]                verify_key;
  logic [LANES-1:0][7:0]      verify_rows;
  logic [LANES-1:0][7:0]      verify_next_rows;
  logic [LANES-1:0][12:0]     key_step;
  logic [LANES-1:0]           linked;
  logic [LANES-1:0][7:0]      one_read;
  logic [LANES-1:0][7:0]      two_reads;
  logic [1:0]                 verify_reads;
  logic [4:0]                 first_phase;
  logic [4:0]                 first_back;

  always_comb begin
    shifted_value = '0;
    shifted_key = '0;
    shifted_object = '0;
    shifted_table_ok = '0;
    verify_key = '0;
    verify_rows = '0;
    verify_next_rows = '0;
    for (int entry = 0; entry < LANES; entry++) begin
      if (first[entry]) begin
        verify_key = entry_key[entry];
        verify_rows = key_rows[entry];
        verify_next_rows = key_next_rows[entry];
        for (int candidate = 0; candidate + entry < LANES; candidate++) begin
          shifted_value[candidate] = entry_value[candidate + entry];
          shifted_key[candidate] = entry_key[candidate + entry];
          shifted_object[candidate] = entry_object[candidate + entry];
          shifted_table_ok[candidate] = entry_table_ok[candidate + entry];
        end
      end
    end
  end

  always_comb begin
    run_count = '0;
    for (int entry = 0; entry < LANES; entry++) begin
      run_count = run_count + 3'(run[entry]);
    end
  end

  // Check that the candidates' key strings follow each other
  always_comb begin
    for (int candidate = 0; candidate < LANES; candidate++) begin
      key_step[candidate] = 13'(candidate) * 13'(c_length);
      linked[candidate] = shifted_key[candidate] == verify_key + key_step[candidate];
    end
  end

  // Size the verify reads
  // Four candidates of 22 bytes from byte 7 of a row end at byte 95, so three reads always do.
  // The key-length multiples are ready early, so only the selects wait for the compare.
  always_comb begin
    for (int count = 1; count <= LANES; count++) begin
      logic [6:0] multiple;

      multiple = 7'(count) * 7'(c_length);
      for (int offset = 0; offset < 8; offset++) begin
        one_read[count-1][offset] = multiple + 7'(offset) <= 7'd32;
        two_reads[count-1][offset] = multiple + 7'(offset) <= 7'd64;
      end
    end
  end

  always_comb begin
    verify_reads = 2'd3;
    for (int count = 1; count <= LANES; count++) begin
      if (run_count == 3'(count)) begin
        if (one_read[count-1][verify_key[2:0]]) begin
          verify_reads = 2'd1;
        end else if (two_reads[count-1][verify_key[2:0]]) begin
          verify_reads = 2'd2;
        end
      end
    end
  end

  // The phase of the first read is minus the key's offset in its row, modulo the key length.
  always_comb begin
    if (verify_key[2:0] == 3'd0) begin
      first_phase = '0;
      first_back = c_length;
    end else if (5'(verify_key[2:0]) <= c_length) begin
      first_phase = c_length - 5'(verify_key[2:0]);
      first_back = 5'(verify_key[2:0]);
    end else begin
      first_phase = {c_length[3:0], 1'b0} - 5'(verify_key[2:0]);
      first_back = 5'(verify_key[2:0]) - c_length;
    end
  end


  // Settle the verify reads
  logic [LANES-1:0]           mismatch_all;
  logic [LANES-1:0]           verified;
  logic [LANES-1:0]           verified_first;
  logic                       verify_hit;
  logic                       verify_miss;
  logic                       verify_more;
  logic [12:0]                verified_value;
  logic                       verified_object;
  logic                       verified_table_ok;
  logic [LANES-1:0][7:0]      verified_rows;

  assign mismatch_all = c_mismatch | mismatch;

  always_comb begin
    for (int candidate = 0; candidate < LANES; candidate++) begin
      verified[candidate] = 3'(candidate) < c_count && !mismatch_all[candidate] && c_linked[candidate];
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < LANES; candidate++) begin
      verified_first[candidate] = verified[candidate];
      for (int earlier = 0; earlier < candidate; earlier++) begin
        verified_first[candidate] = verified_first[candidate] && !verified[earlier];
      end
    end
  end

  always_comb begin
    verified_value = '0;
    verified_object = 1'b0;
    verified_table_ok = 1'b0;
    verified_rows = '0;
    for (int candidate = 0; candidate < LANES; candidate++) begin
      if (verified_first[candidate]) begin
        verified_value = c_value[candidate];
        verified_object = c_object[candidate];
        verified_table_ok = c_table_ok[candidate];
        verified_rows = lane_rows(c_value[candidate][12:3]);
      end
    end
  end

  assign verify_hit = is_verify && c_last && |verified;
  assign verify_miss = is_verify && c_last && !(|verified) && !c_run_more;
  assign verify_more = is_verify && c_last && !(|verified) && c_run_more;

  // Select the matched entry
  logic                       match;
  logic [12:0]                match_value;
  logic                       match_object;
  logic                       match_table_ok;
  logic [LANES-1:0][7:0]      match_rows;
  logic [12:0]                short_value;
  logic                       short_object;
  logic                       short_table_ok;
  logic [LANES-1:0][7:0]      short_rows;

  always_comb begin
    short_value = '0;
    short_object = 1'b0;
    short_table_ok = 1'b0;
    short_rows = '0;
    for (int entry = 0; entry < LANES; entry++) begin
      if (first[entry]) begin
        short_value = entry_value[entry];
        short_object = entry_object[entry];
        short_table_ok = entry_table_ok[entry];
        short_rows = value_rows[entry];
      end
    end
  end

  assign match = ((is_table || is_group) && search_short_hit) || verify_hit;
  assign match_value = is_verify ? verified_value : short_value;
  assign match_object = is_verify ? verified_object : short_object;
  assign match_table_ok = is_verify ? verified_table_ok : short_table_ok;
  assign match_rows = is_verify ? verified_rows : short_rows;

  // Choose what the walk does next
  logic                       at_leaf;
  logic                       walk_op;
  logic                       go_descend;
  logic                       go_scalar;
  logic                       go_verify;
  logic                       go_prepare;
  logic                       walk_fail;
  logic                       go_leaf;
  logic                       emit_null;
  logic                       emit_value;
  logic                       emit_walk;
  logic                       emit_root;
  logic                       emit;
  logic                       emit_close;
  logic                       scalar_behind;
  logic [1:0]                 walks_after;
  logic                       c_continue;

  assign at_leaf = c_step == c_leaf;
  assign walk_op = c_valid && c_kind != OP_CLOSE && c_kind != OP_SCALAR;
  assign go_descend = match && !at_leaf && match_table_ok;
  assign go_scalar = match && at_leaf && !match_object;
  assign go_verify = (is_table || is_group) && search_verify;
  assign go_prepare = ((is_table || is_group) && search_on) || verify_more;
  assign walk_fail = ((is_table || is_group) && search_miss) || verify_miss || (match && !at_leaf && !match_table_ok);
  assign go_leaf = walk_fail && !at_leaf;
  assign emit_null = (walk_fail && at_leaf) || (match && at_leaf && match_object) || (c_valid && c_kind == OP_LEAF);
  assign emit_value = c_valid && c_kind == OP_SCALAR;
  assign emit_walk = emit_null || emit_value;

  // Close a document that no walk reads
  assign emit_root = c_valid && c_kind == OP_CLOSE;
  assign emit = emit_walk || emit_root;
  // Close the document with its last item
  // A walk leaves its context when it issues its scalar read, so scalar reads still in the pipeline hold the close back.
  assign scalar_behind = (a_valid && a_kind == OP_SCALAR) || (m_valid && m_kind == OP_SCALAR);
  assign walks_after = emit_value ? active_walks : active_walks - 2'd1;
  assign emit_close = emit_root || (emit_walk && launch_done && walks_after == 2'd0 && !scalar_behind);

  // Give the address flops to this stage when its read is the walk's last in flight
  assign c_continue = c_last && (is_table || is_group || is_verify);

  // Form the next operation of the walk
  always_comb begin
    n_valid = 1'b0;
    n_kind = OP_TABLE;
    n_walk = c_walk;
    n_last = 1'b1;
    n_read = 1'b1;
    n_rows = match_rows;
    n_address = 11'(match_value[12:3]);
    n_offset = match_value[2:0];
    n_step_read = 1'b0;
    n_step_address = c_step + 6'd1;
    n_phase = first_phase;
    n_shift = 8'd0 - 8'(verify_key[2:0]);
    if (go_descend) begin
      n_valid = 1'b1;
      n_step_read = 1'b1;
    end else if (go_scalar) begin
      n_valid = 1'b1;
      n_kind = OP_SCALAR;
    end else if (go_verify) begin
      n_valid = 1'b1;
      n_kind = OP_VERIFY;
      n_last = verify_reads == 2'd1;
      n_rows = verify_rows;
      n_address = 11'(verify_key[12:3]);
    end else if (go_leaf) begin
      n_valid = 1'b1;
      n_kind = OP_LEAF;
      n_read = 1'b0;
      n_step_read = 1'b1;
      n_step_address = c_leaf;
    end
  end

  logic                       grant_pending;
  logic [1:0]                 pending_walk;
  logic                       grant_root;
  logic                       grant_launch;
  logic                       launch_request;
  logic [1:0]                 launch_walk;
  logic [10:0]                pending_address;

  // Pick the lowest requesting walk and the lowest idle walk
  always_comb begin
    pending_walk = '0;
    for (int walk = WALKS - 1; walk >= 0; walk--) begin
      if (walk_request[walk]) begin
        pending_walk = 2'(walk);
      end
    end
  end

  always_comb begin
    launch_walk = '0;
    for (int walk = WALKS - 1; walk >= 0; walk--) begin
      if (walk_idle[walk]) begin
        launch_walk = 2'(walk);
      end
    end
  end

  assign launch_request = doc_active && launching && !launch_done && |walk_idle;
  assign grant_pending = !c_continue && |walk_request;
  assign grant_root = doc_start && !root_ok;
  assign grant_launch = !c_continue && !(|walk_request) && launch_request;
  assign pending_address = walk_pending[pending_walk];

  // Load the address flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= (c_continue && n_valid) || grant_pending || grant_root || grant_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (c_continue) begin
      a_kind <= n_kind;
      a_walk <= n_walk;
      a_last <= n_last;
      a_read <= n_read;
      a_rows <= n_rows;
      a_address <= n_address;
      a_offset <= n_offset;
      a_step_read <= n_step_read;
      a_step_address <= n_step_address;
      a_phase_copy <= {LANES{n_phase}};
      a_back <= {LANES{first_back}};
      a_shift <= n_shift;
      a_cast <= walk_cast[c_slot];
      a_scale <= walk_scale[c_slot];
      a_column <= walk_column[c_slot];
      a_leaf <= c_leaf;
      a_key <= walk_key[c_slot];
      a_length <= c_length;
      a_count <= run_count;
    end else if (grant_pending) begin
      a_kind <= (walk_state[pending_walk] == WALK_GROUP) ? OP_GROUP : OP_VERIFY;
      a_walk <= pending_walk;
      a_last <= walk_state[pending_walk] == WALK_GROUP || walk_reads[pending_walk] == 2'd1;
      a_read <= 1'b1;
      a_rows <= walk_pending_rows[pending_walk];
      a_address <= pending_address;
      a_offset <= '0;
      a_step_read <= 1'b0;
      a_step_address <= '0;
      a_phase_copy <= {LANES{next_phase[pending_walk]}};
      a_back <= {LANES{next_back[pending_walk]}};
      a_shift <= walk_shift[pending_walk];
      a_key <= walk_key[pending_walk];
      a_length <= walk_length[pending_walk];
      a_count <= walk_count[pending_walk];
    end else if (grant_root) begin
      a_kind <= OP_CLOSE;
      a_walk <= '0;
      a_last <= 1'b1;
      a_read <= 1'b0;
      a_rows <= '0;
      a_address <= '0;
      a_offset <= '0;
      a_step_read <= 1'b0;
      a_step_address <= '0;
      a_shift <= '0;
    end else begin
      a_kind <= OP_TABLE;
      a_walk <= launch_walk;
      a_last <= 1'b1;
      a_read <= 1'b1;
      a_rows <= root_rows;
      a_address <= 11'(root_table);
      a_offset <= '0;
      a_step_read <= 1'b1;
      a_step_address <= next_start;
      a_shift <= '0;
    end
  end

  assign read_enable = a_valid && a_read;
  assign read_buffer = doc_buffer;
  assign read_rows = a_rows;
  assign read_rotate = a_address[1:0];
  assign step_read = a_valid && a_step_read;
  assign step_address = a_step_address;

  // Build the expected key bytes for verify reads
  // The address flops carry their own copy of the key, to keep the walk select out of the rotation.
  key_pattern u_key_pattern (
    .clk(clk),
    .key(a_key),
    .key_length(a_length),
    .phase(a_phase_copy),
    .back(a_back),
    .shift(a_shift),
    .count(a_count),
    .expected(expected),
    .candidate_bytes(candidate_bytes)
  );

  logic [11:0]                blocks_left;

  // Count the row bytes below the document end
  // The length is held twice, so that this count does not share the compare stage's heavy load.
  assign blocks_left = 12'(room_size[13:3]) - 12'(a_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      m_valid <= a_valid;
      c_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_kind <= a_kind;
    m_walk <= a_walk;
    m_last <= a_last;
    m_address <= a_address;
    m_offset <= a_offset;
    m_step_read <= a_valid && a_step_read;
    m_cast <= a_cast;
    m_scale <= a_scale;
    m_column <= a_column;
    m_leaf <= a_leaf;
    if (blocks_left[11]) begin
      m_room <= '0;
    end else if (blocks_left >= 12'd4) begin
      m_room <= 6'd32;
    end else begin
      m_room <= {1'b0, blocks_left[1:0], room_size[2:0]};
    end
    c_kind <= m_kind;
    c_walk <= m_walk;
    c_last <= m_last;
    c_address <= m_address;
    c_entry_address[0] <= m_address + 11'd4;
    for (int entry = 1; entry < LANES; entry++) begin
      c_entry_address[entry] <= m_address + 11'(entry);
    end
    c_offset <= m_offset;
    c_room <= m_room;
    c_cast <= m_cast;
    c_scale <= m_scale;
    c_column <= m_column;
    c_tag_leaf <= m_leaf;
  end

  logic [9:0]                 prepare_group [WALKS];
  logic [9:0]                 place_left [WALKS];
  logic [9:0]                 place_address [WALKS];
  logic [9:0]                 place_next [WALKS];
  logic [LANES-1:0][7:0]      place_rows [WALKS];

  // Move the key phase on by one read
  // Both steps follow the key length a cycle later, which is before the first verify read can use them.
  always_ff @(posedge clk) begin
    for (int walk = 0; walk < WALKS; walk++) begin
      walk_phase_forward[walk] <= read_step(walk_length[walk]);
      walk_phase_back[walk] <= walk_length[walk] - read_step(walk_length[walk]);
    end
  end

  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      if (walk_phase[walk] >= walk_phase_back[walk]) begin
        next_phase[walk] = walk_phase[walk] - walk_phase_back[walk];
        next_back[walk] = walk_back[walk] + walk_phase_back[walk];
      end else begin
        next_phase[walk] = walk_phase[walk] + walk_phase_forward[walk];
        next_back[walk] = walk_back[walk] - walk_phase_forward[walk];
      end
    end
  end

  // Place the next group read in the middle of the open range
  // A range of up to three entries starts at its low end, so that one read settles it.
  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      prepare_group[walk] = walk_narrow[walk] ? walk_low[walk] : walk_span_sum[walk][10:1];
      place_left[walk] = walk_narrow[walk] ? walk_entries[walk] - walk_low[walk] : walk_entries[walk] - walk_span_sum[walk][10:1];
      place_address[walk] = walk_table[walk] + prepare_group[walk];
      place_next[walk] = walk_table[walk] + prepare_group[walk] + 10'd4;
      for (int lane = 0; lane < LANES; lane++) begin
        place_rows[walk][lane] = (2'(lane) < place_address[walk][1:0]) ? place_next[walk][9:2] : place_address[walk][9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int walk = 0; walk < WALKS; walk++) begin
        walk_state[walk] <= WALK_IDLE;
      end
    end else begin
      for (int walk = 0; walk < WALKS; walk++) begin
        if (grant_launch && launch_walk == 2'(walk)) begin
          walk_state[walk] <= WALK_BUSY;
        end else if (walk_op && c_last && c_walk == 2'(walk)) begin
          if (emit_null || go_scalar) begin
            walk_state[walk] <= WALK_IDLE;
          end else if (go_prepare) begin
            walk_state[walk] <= WALK_PREPARE;
          end else if (go_verify && verify_reads != 2'd1) begin
            walk_state[walk] <= WALK_VERIFY;
          end else begin
            walk_state[walk] <= WALK_BUSY;
          end
        end else if (walk_state[walk] == WALK_PREPARE) begin
          walk_state[walk] <= WALK_PLACE;
        end else if (walk_state[walk] == WALK_PLACE) begin
          walk_state[walk] <= WALK_GROUP;
        end else if (grant_pending && pending_walk == 2'(walk)) begin
          if (walk_state[walk] == WALK_GROUP || walk_reads[walk] == 2'd1) begin
            walk_state[walk] <= WALK_BUSY;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int walk = 0; walk < WALKS; walk++) begin

      // Start a path at the root table
      if (grant_launch && launch_walk == 2'(walk)) begin
        walk_step[walk] <= next_start;
        walk_leaf[walk] <= path_leaf[next_path[2:0]];
        walk_table[walk] <= root_table;
      end

      // Load the step word read for this walk
      // Key bytes at and past the key length are cleared, so the prefix and the pattern see zeros there.
      if (m_step_read && m_walk == 2'(walk)) begin
        for (int position = 0; position < KEY_BYTES_MAX; position++) begin
          walk_key[walk][8*position +: 8] <= step_data[8*position +: 8] & {8{5'(position) < step_data[8*STEP_LENGTH_BYTE +: 5]}};
        end
        walk_length[walk] <= step_data[8*STEP_LENGTH_BYTE +: 5];
        walk_column[walk] <= step_data[8*STEP_COLUMN_BYTE +: 3];
        walk_cast[walk] <= step_data[8*STEP_CAST_BYTE +: 2];
        walk_scale[walk] <= step_data[8*STEP_SCALE_BYTE +: 5];
      end

      // Record what the compare found
      if (walk_op && c_walk == 2'(walk)) begin
        if (is_table) begin
          walk_entries[walk] <= table_entries;
        end
        if (go_descend) begin
          walk_step[walk] <= c_step + 6'd1;
          walk_table[walk] <= match_value[12:3];
        end
        if ((is_table || is_group) && search_on) begin
          if (go_left) begin
            walk_low[walk] <= low_now;
            walk_high[walk] <= c_group;
          end else begin
            walk_low[walk] <= group_end;
            walk_high[walk] <= is_table ? table_entries : group_high;
          end
        end
        if (verify_more) begin
          walk_low[walk] <= c_run_next;
          walk_high[walk] <= c_run_next;
        end
        if (go_verify) begin
          walk_count[walk] <= run_count;
          walk_value[walk] <= shifted_value;
          walk_object[walk] <= shifted_object;
          walk_table_ok[walk] <= shifted_table_ok;
          walk_linked[walk] <= linked;
          walk_mismatch[walk] <= '0;
          walk_run_more[walk] <= run[LANES-1] && more_entries;
          walk_run_next[walk] <= group_end;
          walk_pending[walk] <= 11'(verify_key[12:3]) + 11'd4;
          walk_pending_rows[walk] <= verify_next_rows;
          walk_shift[walk] <= 8'd32 - 8'(verify_key[2:0]);
          walk_phase[walk] <= first_phase;
          walk_back[walk] <= first_back;
          walk_reads[walk] <= verify_reads - 2'd1;
        end
        if (is_verify && !c_last) begin
          walk_mismatch[walk] <= mismatch_all;
        end
      end

      // Issue the next verify read
      if (grant_pending && pending_walk == 2'(walk) && walk_state[walk] == WALK_VERIFY) begin
        walk_pending[walk] <= walk_pending[walk] + 11'd4;
        for (int lane = 0; lane < LANES; lane++) begin
          walk_pending_rows[walk][lane] <= walk_pending_rows[walk][lane] + 8'd1;
        end
        walk_shift[walk] <= walk_shift[walk] + 8'd32;
        walk_phase[walk] <= next_phase[walk];
        walk_back[walk] <= next_back[walk];
        walk_reads[walk] <= walk_reads[walk] - 2'd1;
      end

      // Set up the group read over two cycles
      if (walk_state[walk] == WALK_PREPARE) begin
        walk_span_sum[walk] <= 11'(walk_low[walk]) + 11'(walk_high[walk]);
        walk_narrow[walk] <= walk_high[walk] - walk_low[walk] <= 10'd3;
      end
      if (walk_state[walk] == WALK_PLACE) begin
        walk_group[walk] <= prepare_group[walk];
        walk_pending[walk] <= 11'(place_address[walk]);
        walk_pending_rows[walk] <= place_rows[walk];
        walk_group_more[walk] <= place_left[walk] > 10'd4;
        for (int entry = 0; entry < LANES; entry++) begin
          walk_group_valid[walk][entry] <= place_left[walk] > 10'(entry);
        end
      end
    end
  end

  // Check the root descriptor that the fill kept
  // The check is registered for each buffer, so a document starts one cycle after it is ready.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_seen[buffer] <= doc_ready[buffer];
      buffer_root_ok[buffer] <= !doc_broken[buffer]
                             && doc_length[buffer] >= 14'd8
                             && doc_root[buffer][13]
                             && doc_root[buffer][2:0] == 3'd0
                             && 14'(doc_root[buffer][12:0]) + 14'd8 <= doc_length[buffer]
                             && path_count != 4'd0;
      buffer_root_rows[buffer] <= lane_rows(doc_root[buffer][12:3]);
    end
  end

  assign root_ok = buffer_root_ok[doc_buffer];

  // Start a document only into an empty pipeline, so that a close op takes the address flops at once
  assign doc_start = !doc_active
                  && doc_ready[doc_buffer]
                  && buffer_seen[doc_buffer]
                  && paths_ready
                  && slot_free
                  && !slot_open
                  && !c_continue
                  && !(|walk_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doc_active <= 1'b0;
      doc_buffer <= 1'b0;
      launching <= 1'b0;
      slot_open <= 1'b0;
      doc_release <= 1'b0;
    end else begin
      slot_open <= doc_start;
      doc_release <= emit && emit_close;
      if (doc_start) begin
        doc_active <= 1'b1;
      end
      if (doc_start) begin
        launching <= root_ok;
      end
      if (emit && emit_close) begin
        doc_active <= 1'b0;
        launching <= 1'b0;
        doc_buffer <= !doc_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (doc_start) begin
      doc_size <= doc_length[doc_buffer];
      room_size <= doc_length[doc_buffer];
      doc_slot <= open_slot;
      next_path <= '0;
      next_start <= '0;
    end
    if (grant_launch) begin
      next_path <= next_path + 4'd1;
      next_start <= path_leaf[next_path[2:0]] + 6'd1;
    end
    if (doc_start) begin
      root_table <= doc_root[doc_buffer][12:3];
      root_rows <= buffer_root_rows[doc_buffer];
    end
    release_buffer <= doc_buffer;
  end

  // Register every item, because the cast unit aligns the scalar before its first flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= emit;
    end
  end

  // Load the item fields every cycle, since only item_valid needs the outcome
  always_ff @(posedge clk) begin
    item_row <= read_data;
    item_offset <= c_offset;
    item_room <= c_room;
    item_cast <= emit_value ? c_cast : walk_cast[c_slot];
    item_scale <= emit_value ? c_scale : walk_scale[c_slot];
    item_column <= emit_value ? c_column : walk_column[c_slot];
    item_step <= emit_value ? c_tag_leaf : c_leaf;
    item_slot <= doc_slot;
    item_write <= !emit_root;
    item_force_null <= !emit_value;
    item_close <= emit_close;
  end

  // A level of a table of up to four entries issues its next address within eight cycles of the table read.
  // The bound holds while no other walk is in flight and no launch is waiting, since those share the address flops.
  logic [WALKS-1:0] walk_alone;
  logic [WALKS-1:0] table_issue;
  logic [WALKS-1:0] small_table;
  logic [WALKS-1:0] level_held;

  for (genvar walk = 0; walk < WALKS; walk++) begin : g_level_signals
    assign walk_alone[walk] = !launch_request && active_walks == 2'(!walk_idle[walk]);
    assign table_issue[walk] = a_valid && a_kind == OP_TABLE && a_walk == 2'(walk);
    assign small_table[walk] = is_table && c_walk == 2'(walk) && table_ok && !table_more;
    assign level_held[walk] = walk_alone[walk]
                           && !walk_idle[walk]
                           && !(a_valid && a_walk == 2'(walk) && (a_kind == OP_TABLE || a_kind == OP_SCALAR || a_kind == OP_LEAF));
  end

  // The table read's address is in the address flops in cycle 0, so the level must have left by cycle 8.
  for (genvar walk = 0; walk < WALKS; walk++) begin : g_level_bound
    always_ff @(posedge clk) begin
      if (rst_n) begin
        level_bound : assert (!($past(table_issue[walk] && walk_alone[walk], 8)
                              && $past(small_table[walk] && walk_alone[walk], 6)
                              && $past(level_held[walk], 5)
                              && $past(level_held[walk], 4)
                              && $past(level_held[walk], 3)
                              && $past(level_held[walk], 2)
                              && $past(level_held[walk], 1)
                              && level_held[walk]));
      end
    end
  end

endmodule
