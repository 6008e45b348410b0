// Release 1.1's cast stage (commit 65aa073), copied by git show for the equivalence check
// that must fail on the ECO'd engine; generated file, not part of the design
// Scalar extract and cast (latency 8)

module extract_cast
  import jpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_row,
  input  logic [2:0]   in_offset,
  input  logic [5:0]   in_room,
  input  logic [1:0]   in_cast,
  input  logic [4:0]   in_scale,
  input  logic [2:0]   in_column,
  input  logic [5:0]   in_step,
  input  logic         in_slot,
  input  logic         in_write,
  input  logic         in_force_null,
  input  logic         in_close,
  output logic         out_valid,
  output logic [63:0]  out_value,
  output logic         out_null,
  output logic [2:0]   out_column,
  output logic [5:0]   out_step,
  output logic         out_slot,
  output logic         out_write,
  output logic         out_close
);

  localparam int EXTRACT_LATENCY = 8;
  localparam int TEXT_BYTES = NUMBER_TEXT_MAX;
  localparam int VALUE_DIGITS = 20;
  localparam int ITEM_BITS = 12;

  // Item fields and valid

  logic [EXTRACT_LATENCY-1:0] valid_delay;
  logic [ITEM_BITS-1:0]       item_delay [EXTRACT_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[EXTRACT_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    item_delay[0] <= {in_column, in_step, in_slot, in_write, in_close};
    for (int i = 1; i < EXTRACT_LATENCY; i++) begin
      item_delay[i] <= item_delay[i-1];
    end
  end

  assign out_valid = valid_delay[EXTRACT_LATENCY-1];
  assign {out_column, out_step, out_slot, out_write, out_close} = item_delay[EXTRACT_LATENCY-1];

  // Stage 1: align the scalar on its tag byte

  logic [6:0] room_after;

  assign room_after = 7'(in_room) - 7'(in_offset) - 7'd2;

  logic [191:0] stage1_bytes;
  logic [6:0]   stage1_room_after;
  logic         stage1_tag_inside;
  logic [1:0]   stage1_cast;
  logic [4:0]   stage1_scale;
  logic [5:0]   stage1_power_bias;
  logic         stage1_null;

  // A DECIMAL64 scale above 18 fails every value
  always_ff @(posedge clk) begin
    stage1_bytes <= 192'(in_row >> {in_offset, 3'b000});
    stage1_room_after <= room_after;
    stage1_tag_inside <= 6'(in_offset) < in_room;
    stage1_cast <= in_cast;
    stage1_scale <= (in_cast == CAST_DECIMAL64) ? in_scale : 5'd0;
    stage1_power_bias <= (in_cast == CAST_DECIMAL64) ? 6'(in_scale) - 6'd1 : 6'h3F;
    stage1_null <= !in_write
                || in_force_null
                || (in_cast == CAST_DECIMAL64 && in_scale > 5'(DECIMAL_SCALE_MAX));
  end

  // Stage 2: check tag, bounds and number grammar, drop the point

  logic [7:0]            tag;
  logic [7:0]            length;
  logic [7:0]            text [TEXT_BYTES];
  logic                  is_number;
  logic                  scalar_inside;
  logic                  cast_fail;
  logic [63:0]           passed_value;

  assign tag = stage1_bytes[7:0];
  assign length = stage1_bytes[15:8];
  assign is_number = stage1_cast == CAST_INT64 || stage1_cast == CAST_DECIMAL64;
  assign scalar_inside = !stage1_room_after[6] && length <= 8'(stage1_room_after);

  always_comb begin
    for (int k = 0; k < TEXT_BYTES; k++) begin
      text[k] = stage1_bytes[8*(k+2) +: 8];
    end
  end

  always_comb begin
    case (stage1_cast)
      CAST_BOOL: cast_fail = (tag != TAG_FALSE && tag != TAG_TRUE) || !stage1_tag_inside;
      CAST_STRING: cast_fail = tag != TAG_STRING || length > 8'd8 || !scalar_inside;
      default: cast_fail = tag != TAG_NUMBER || length == 8'd0 || length > 8'(TEXT_BYTES) || !scalar_inside;
    endcase
  end

  logic [TEXT_BYTES:0]   is_digit;
  logic [TEXT_BYTES-1:0] is_point;
  logic [TEXT_BYTES-1:0] is_inside;
  logic [TEXT_BYTES-1:0] digit_before;
  logic [TEXT_BYTES-1:0] before_point;
  logic [3:0]            digit_value [TEXT_BYTES+1];
  logic [3:0]            digits [TEXT_BYTES];
  logic                  negative;
  logic                  bad_character;
  logic                  bad_point;
  logic                  extra_point;
  logic                  has_point;
  logic [4:0]            point_index;
  logic [5:0]            top_power;
  logic [4:0]            fraction_digits;

  // Classify the characters inside the text
  always_comb begin
    is_digit[TEXT_BYTES] = 1'b0;
    for (int k = 0; k < TEXT_BYTES; k++) begin
      is_inside[k] = 8'(k) < length;
      is_digit[k] = is_inside[k] && text[k][7:4] == 4'h3 && text[k][3:0] <= 4'd9;
      is_point[k] = is_inside[k] && text[k] == 8'h2E;
    end
    negative = text[0] == 8'h2D;
    digit_before = {is_digit[TEXT_BYTES-2:0], 1'b0};
  end

  always_comb begin
    bad_character = 1'b0;
    bad_point = 1'b0;
    extra_point = 1'b0;
    has_point = 1'b0;
    point_index = 5'd0;
    for (int k = 0; k < TEXT_BYTES; k++) begin
      if (is_inside[k] && !is_digit[k] && !is_point[k] && !(k == 0 && negative)) begin
        bad_character = 1'b1;
      end
      if (is_point[k] && (!digit_before[k] || !is_digit[k+1])) begin
        bad_point = 1'b1;
      end
      if (is_point[k] && has_point) begin
        extra_point = 1'b1;
      end
      if (is_point[k]) begin
        point_index = point_index | 5'(k);
      end
      has_point = has_point | is_point[k];
      before_point[k] = !has_point;
    end
  end

  // Close the gap that the point leaves
  always_comb begin
    digit_value[TEXT_BYTES] = 4'd0;
    for (int k = 0; k < TEXT_BYTES; k++) begin
      digit_value[k] = is_digit[k] ? text[k][3:0] : 4'd0;
    end
    for (int k = 0; k < TEXT_BYTES; k++) begin
      digits[k] = before_point[k] ? digit_value[k] : digit_value[k+1];
    end
  end

  // Power of ten of the first character, with the scale applied
  assign top_power = 6'(has_point ? point_index : length[4:0]) + stage1_power_bias;
  assign fraction_digits = has_point ? length[4:0] - 5'd1 - point_index : 5'd0;

  // Pack a string, zero above its length, or a boolean
  always_comb begin
    passed_value = 64'(tag == TAG_TRUE);
    if (stage1_cast == CAST_STRING) begin
      for (int k = 0; k < 8; k++) begin
        passed_value[8*k +: 8] = is_inside[k] ? text[k] : 8'h00;
      end
    end
  end

  logic [3:0] stage2_digits [TEXT_BYTES];
  logic [5:0] stage2_top_power;
  logic [4:0] stage2_fraction;
  logic [4:0] stage2_scale;
  logic       stage2_negative;
  logic       stage2_number;
  logic       stage2_null;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TEXT_BYTES; k++) begin
      if (is_number) begin
        stage2_digits[k] <= digits[k];
      end else if (k < 16) begin
        stage2_digits[k] <= passed_value[4*k +: 4];
      end else begin
        stage2_digits[k] <= 4'd0;
      end
    end
    stage2_top_power <= top_power;
    stage2_fraction <= fraction_digits;
    stage2_scale <= stage1_scale;
    stage2_negative <= negative;
    stage2_number <= is_number;
    stage2_null <= stage1_null
                || cast_fail
                || (is_number && (bad_character || bad_point || extra_point || !(|is_digit)));
  end

  // Stage 3: place each digit at its power of ten

  logic [163:0] reversed;
  logic [4*VALUE_DIGITS-1:0] placed;
  logic         lost_digit;

  always_comb begin
    reversed = '0;
    for (int k = 0; k < TEXT_BYTES; k++) begin
      reversed[4*(TEXT_BYTES-1-k) +: 4] = stage2_digits[k];
    end
  end

  // Keep the window of powers 0 to 19
  assign placed = 80'((reversed << {stage2_top_power, 2'b00}) >> (4 * (TEXT_BYTES - 1)));

  // A nonzero digit at a power of 20 or more overflows any INT64
  always_comb begin
    lost_digit = 1'b0;
    for (int k = 0; k < TEXT_BYTES; k++) begin
      if (stage2_digits[k] != 4'd0 && stage2_top_power >= 6'(VALUE_DIGITS + k)) begin
        lost_digit = 1'b1;
      end
    end
  end

  logic [4*VALUE_DIGITS-1:0] stage3_digits;
  logic                      stage3_negative;
  logic                      stage3_number;
  logic                      stage3_null;

  always_ff @(posedge clk) begin
    if (stage2_number) begin
      stage3_digits <= placed;
    end else begin
      stage3_digits <= {16'd0, stage2_digits[15], stage2_digits[14], stage2_digits[13], stage2_digits[12],
                        stage2_digits[11], stage2_digits[10], stage2_digits[9], stage2_digits[8],
                        stage2_digits[7], stage2_digits[6], stage2_digits[5], stage2_digits[4],
                        stage2_digits[3], stage2_digits[2], stage2_digits[1], stage2_digits[0]};
    end
    stage3_negative <= stage2_negative;
    stage3_number <= stage2_number;
    stage3_null <= stage2_null
                || (stage2_number && (lost_digit || stage2_fraction > stage2_scale));
  end

  // Stage 4: four digits to binary

  logic [13:0] quad [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      quad[i] = 14'(stage3_digits[16*i+12 +: 4]) * 14'd1000
              + 14'(stage3_digits[16*i+8 +: 4]) * 14'd100
              + 14'(stage3_digits[16*i+4 +: 4]) * 14'd10
              + 14'(stage3_digits[16*i +: 4]);
    end
  end

  logic [69:0] stage4_data;
  logic        stage4_negative;
  logic        stage4_number;
  logic        stage4_null;

  always_ff @(posedge clk) begin
    if (stage3_number) begin
      stage4_data <= {quad[4], quad[3], quad[2], quad[1], quad[0]};
    end else begin
      stage4_data <= {6'd0, stage3_digits[63:0]};
    end
    stage4_negative <= stage3_negative;
    stage4_number <= stage3_number;
    stage4_null <= stage3_null;
  end

  // Stage 5: eight digits to binary

  logic [26:0] upper_octet;
  logic [26:0] lower_octet;

  assign upper_octet = 27'(stage4_data[69:56]) * 27'd10000 + 27'(stage4_data[55:42]);
  assign lower_octet = 27'(stage4_data[41:28]) * 27'd10000 + 27'(stage4_data[27:14]);

  logic [67:0] stage5_data;
  logic        stage5_negative;
  logic        stage5_number;
  logic        stage5_null;

  always_ff @(posedge clk) begin
    if (stage4_number) begin
      stage5_data <= {upper_octet, lower_octet, stage4_data[13:0]};
    end else begin
      stage5_data <= {4'd0, stage4_data[63:0]};
    end
    stage5_negative <= stage4_negative;
    stage5_number <= stage4_number;
    stage5_null <= stage4_null;
  end

  // Stage 6: sixteen digits to binary

  logic [53:0] upper_sixteen;

  assign upper_sixteen = 54'(stage5_data[67:41]) * 54'd100000000 + 54'(stage5_data[40:14]);

  logic [67:0] stage6_data;
  logic        stage6_negative;
  logic        stage6_number;
  logic        stage6_null;

  always_ff @(posedge clk) begin
    if (stage5_number) begin
      stage6_data <= {upper_sixteen, stage5_data[13:0]};
    end else begin
      stage6_data <= stage5_data;
    end
    stage6_negative <= stage5_negative;
    stage6_number <= stage5_number;
    stage6_null <= stage5_null;
  end

  // Stage 7: all twenty digits to binary

  logic [66:0] magnitude;

  assign magnitude = 67'(stage6_data[67:14]) * 67'd10000 + 67'(stage6_data[13:0]);

  logic [66:0] stage7_data;
  logic        stage7_negative;
  logic        stage7_number;
  logic        stage7_null;

  always_ff @(posedge clk) begin
    if (stage6_number) begin
      stage7_data <= magnitude;
    end else begin
      stage7_data <= stage6_data[66:0];
    end
    stage7_negative <= stage6_negative;
    stage7_number <= stage6_number;
    stage7_null <= stage6_null;
  end

  // Stage 8: range check and sign

  logic in_range;

  // The magnitude 2^63 is in range only when negative
  assign in_range = stage7_data[66:63] == 4'd0
                 || (stage7_negative && stage7_data[66:63] == 4'd1 && stage7_data[62:0] == 63'd0);

  always_ff @(posedge clk) begin
    if (stage7_null || (stage7_number && !in_range)) begin
      out_value <= 64'd0;
      out_null <= 1'b1;
    end else if (stage7_number && stage7_negative) begin
      out_value <= 64'd0 - stage7_data[63:0];
      out_null <= 1'b0;
    end else begin
      out_value <= stage7_data[63:0];
      out_null <= 1'b0;
    end
  end

endmodule
