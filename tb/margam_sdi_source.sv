`timescale 1ns / 1ps

module margam_sdi_source #(
  parameter int LINK = 0
) (
  input  logic        clk,
  output logic [19:0] data,
  output logic        valid,
  // what the sink needs to know about each word
  output bit          free_c,
  output bit          free_y,
  output bit          eav,
  output bit          has_trs,
  output int          line_index,
  output int          line_number,
  output int          cycles_per_word
);

  import margam_tb_pkg::*;

  localparam logic [9:0] BLANK_C = 10'h200;
  localparam logic [9:0] BLANK_Y = 10'h040;

  // FORMAT
  bit enabled = 1'b0;
  bit half_rate = 1'b0;
  bit interlaced = 1'b0;
  int words_per_line = 2200;
  int next_words_per_line = 2200;
  int change_at_line = -1;

  // EXISTING ANCILLARY PACKETS
  int c_existing_dc [2] = '{0, 0};
  int y_existing_dc [2] = '{0, 0};
  int existing_gap = 0;
  int existing_every = 0;
  int override_from = -1;
  int override_to = -1;
  int override_dc = 0;
  int override_count = 1;            // packets of override_dc, back to back

  // TRS LOSS AND LINE NUMBER JUMP
  int trs_loss_from = -1;
  int trs_loss_to = -1;
  int jump_at_line = -1;
  int jump_to = 1;

  // STOP: vinN_valid stays 0 before the EAV of line index pause_at_index while pause_hold is set
  int pause_at_index = -1;
  bit pause_hold = 1'b0;

  // STATE
  int position = 0;
  int line = 1;
  int index = 0;
  bit phase = 1'b0;
  int line_words = 2200;
  bit line_trs = 1'b1;
  logic [19:0] noise = 20'h5A5A5 ^ 20'(LINK * 7919);
  logic [8:0] c_sum = '0;
  logic [8:0] y_sum = '0;
  int lines_started = 0;

  // Existing packet plan of the current line: start word and length of up to three packets per stream
  int c_start [3];
  int c_length [3];
  int c_dc [3];
  int y_start [3];
  int y_length [3];
  int y_dc [3];

  initial begin
    data = '0;
    valid = 1'b0;
    free_c = 1'b0;
    free_y = 1'b0;
    eav = 1'b0;
    has_trs = 1'b0;
    line_index = 0;
    line_number = 0;
    cycles_per_word = 1;
    for (int i = 0; i < 3; i++) begin
      c_start[i] = 0;
      c_length[i] = 0;
      c_dc[i] = 0;
      y_start[i] = 0;
      y_length[i] = 0;
      y_dc[i] = 0;
    end
  end

  function automatic void start(int first_line, bit interlaced_format, int words, bit half);
    line = first_line;
    interlaced = interlaced_format;
    words_per_line = words;
    next_words_per_line = words;
    half_rate = half;
    position = 0;
    phase = 1'b0;
    enabled = 1'b1;
  endfunction

  function automatic void line_flags(int number, output bit field, output bit vertical);
    if (interlaced) begin
      field = (number >= 563);
      vertical = (number <= 20) || (number >= 561 && number <= 583) || (number >= 1124);
    end else begin
      field = 1'b0;
      vertical = (number <= 41) || (number >= 1122);
    end
  endfunction

  // LINE PLAN
  function automatic void plan_line();
    bit existing;
    int hanc;
    if (change_at_line >= 0 && index == change_at_line)
      words_per_line = next_words_per_line;
    line_words = words_per_line;
    line_trs = !(index >= trs_loss_from && index < trs_loss_to);
    hanc = line_words - 1920 - 12;
    existing = line_trs && existing_every > 0 && (index % existing_every) == 0;
    for (int i = 0; i < 3; i++) begin
      c_dc[i] = existing && i < 2 ? c_existing_dc[i] : 0;
      y_dc[i] = existing && i < 2 ? y_existing_dc[i] : 0;
    end
    if (line_trs && index >= override_from && index < override_to)
      for (int i = 0; i < 3; i++)
        c_dc[i] = i < override_count ? override_dc : 0;
    c_start[0] = 8;
    y_start[0] = 8;
    for (int i = 0; i < 3; i++) begin
      c_length[i] = c_dc[i] > 0 ? c_dc[i] + 7 : 0;
      y_length[i] = y_dc[i] > 0 ? y_dc[i] + 7 : 0;
    end
    for (int i = 1; i < 3; i++) begin
      c_start[i] = c_start[i - 1] + c_length[i - 1] + existing_gap;
      y_start[i] = y_start[i - 1] + y_length[i - 1] + existing_gap;
      if (c_start[i] + c_length[i] > 8 + hanc)
        c_length[i] = 0;
      if (y_start[i] + y_length[i] > 8 + hanc)
        y_length[i] = 0;
    end
  endfunction

  // Word of an existing packet at offset within it, with a running checksum
  function automatic logic [9:0] packet_word(int offset, int dc, ref logic [8:0] sum);
    logic [9:0] word;
    case (offset)
      0: word = 10'h000;
      1: word = 10'h3FF;
      2: word = 10'h3FF;
      3: word = anc_word(8'h41);
      4: word = anc_word(8'h07);
      5: word = anc_word(8'(dc));
      default: word = anc_word(8'(offset * 29 + index));
    endcase
    if (offset == 3)
      sum = '0;
    if (offset >= 3 && offset < dc + 6)
      sum = sum + word[8:0];
    if (offset == dc + 6)
      word = {~sum[8], sum};
    return word;
  endfunction

  function automatic logic [9:0] stream_word(bit chroma, int at, output bit free);
    int start;
    int length;
    int dc;
    free = 1'b0;
    for (int i = 0; i < 3; i++) begin
      start = chroma ? c_start[i] : y_start[i];
      length = chroma ? c_length[i] : y_length[i];
      dc = chroma ? c_dc[i] : y_dc[i];
      if (length > 0 && at >= start && at < start + length)
        return chroma ? packet_word(at - start, dc, c_sum) : packet_word(at - start, dc, y_sum);
    end
    free = line_trs;
    return chroma ? BLANK_C : BLANK_Y;
  endfunction

  function automatic logic [9:0] picture_word(logic [9:0] value);
    // Keep clear of the TRS and flag codes
    return 10'h004 + 10'(value % 1016);
  endfunction

  // WORD GENERATOR
  always @(posedge clk) begin
    logic [9:0] c_word;
    logic [9:0] y_word;
    bit field;
    bit vertical;
    bit c_free;
    bit y_free;
    int active_start;

    if (!enabled) begin
      valid <= 1'b0;
      free_c <= 1'b0;
      free_y <= 1'b0;
      eav <= 1'b0;
    end else if (position == 0 && index == pause_at_index && pause_hold) begin
      valid <= 1'b0;
      eav <= 1'b0;
    end else if (half_rate && phase) begin
      phase = 1'b0;
      valid <= 1'b0;
      eav <= 1'b0;
    end else begin
      phase = half_rate;
      if (position == 0)
        plan_line();
      active_start = line_words - 1920;
      line_flags(line, field, vertical);
      c_free = 1'b0;
      y_free = 1'b0;
      noise = {noise[18:0], noise[19] ^ noise[16]};
      if (position < 4 && line_trs) begin
        case (position)
          0: c_word = 10'h3FF;
          1: c_word = 10'h000;
          2: c_word = 10'h000;
          default: c_word = trs_xyz(field, vertical, 1'b1);
        endcase
        y_word = c_word;
      end else if (position < 6 && line_trs) begin
        c_word = position == 4 ? line_word0(line) : line_word1(line);
        y_word = c_word;
      end else if (position < 8 && line_trs) begin
        c_word = 10'h000;
        y_word = 10'h000;
      end else if (position >= active_start - 4 && position < active_start && line_trs) begin
        case (position - active_start + 4)
          0: c_word = 10'h3FF;
          1: c_word = 10'h000;
          2: c_word = 10'h000;
          default: c_word = trs_xyz(field, vertical, 1'b0);
        endcase
        y_word = c_word;
      end else if (position < active_start) begin
        c_word = stream_word(1'b1, position, c_free);
        y_word = stream_word(1'b0, position, y_free);
      end else if (vertical) begin
        c_word = BLANK_C;
        y_word = BLANK_Y;
      end else begin
        c_word = picture_word(noise[19:10]);
        y_word = picture_word(noise[9:0]);
      end

      data <= {c_word, y_word};
      valid <= 1'b1;
      free_c <= c_free;
      free_y <= y_free;
      eav <= (position == 0);
      has_trs <= line_trs;
      line_index <= index;
      line_number <= line;
      cycles_per_word <= half_rate ? 2 : 1;

      position++;
      if (position == line_words) begin
        position = 0;
        index++;
        lines_started++;
        line = (line == 1125) ? 1 : line + 1;
        if (index == jump_at_line)
          line = jump_to;
      end
    end
  end

endmodule
