`timescale 1ns / 1ps

package margam_tb_pkg;

  // FORMATS AND SIZES
  localparam int FORMAT_L16 = 0;
  localparam int FORMAT_L24 = 1;
  localparam int FORMAT_AM824 = 2;

  localparam int DATA_PACKET_WORDS = 31;
  localparam int CONTROL_PACKET_WORDS = 18;
  localparam int VIDEO_LATENCY = 6;

  // ERROR LOG
  int error_count = 0;
  int error_limit = 40;
  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose)
      $display("%0t NOTE %s", $time, message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("%0t ERROR %s", $time, message);
  endfunction

  // Bench sample: {z, v, u, c, audio[23:0]}, the fields an embedded channel carries
  typedef logic [27:0] sample_t;

  function automatic sample_t make_sample(logic [23:0] audio, logic v, logic u, logic c, logic z);
    return {z, v, u, c, audio};
  endfunction

  function automatic logic [23:0] sample_audio(sample_t s);
    return s[23:0];
  endfunction

  function automatic logic sample_c(sample_t s);
    return s[24];
  endfunction

  function automatic logic sample_u(sample_t s);
    return s[25];
  endfunction

  function automatic logic sample_v(sample_t s);
    return s[26];
  endfunction

  function automatic logic sample_z(sample_t s);
    return s[27];
  endfunction

  // ANCILLARY WORDS
  function automatic logic [9:0] anc_word(logic [7:0] value);
    logic parity;
    parity = ^value;
    return {~parity, parity, value};
  endfunction

  function automatic logic [9:0] anc_checksum(logic [9:0] words [], int first, int last);
    logic [8:0] sum;
    sum = '0;
    for (int i = first; i <= last; i++)
      sum = sum + words[i][8:0];
    return {~sum[8], sum};
  endfunction

  // ST 299-1 IDENTIFIERS
  function automatic logic [7:0] data_did(int group);
    return 8'hE8 - 8'(group);
  endfunction

  function automatic logic [7:0] control_did(int group);
    return 8'hE4 - 8'(group);
  endfunction

  // Returns 1..4, or 0 when the word is not an audio data DID
  function automatic int data_group(logic [9:0] did);
    for (int group = 1; group <= 4; group++)
      if (did == anc_word(data_did(group)))
        return group;
    return 0;
  endfunction

  function automatic int control_group(logic [9:0] did);
    for (int group = 1; group <= 4; group++)
      if (did == anc_word(control_did(group)))
        return group;
    return 0;
  endfunction

  // BCH ECC OF THE DATA PACKET
  // Eight bit planes are coded in parallel over the first 24 words (ADF to CH4), as in
  // ITU-R BT.1365 Annex 1 section 4.2.3.
  function automatic void data_packet_ecc(logic [9:0] words [], output logic [7:0] ecc [6]);
    logic [7:0] feedback;
    for (int i = 0; i < 6; i++)
      ecc[i] = '0;
    for (int i = 0; i < 24; i++) begin
      feedback = ecc[0] ^ words[i][7:0];
      ecc[0] = ecc[1] ^ feedback;
      ecc[1] = ecc[2];
      ecc[2] = ecc[3] ^ feedback;
      ecc[3] = ecc[4] ^ feedback;
      ecc[4] = ecc[5] ^ feedback;
      ecc[5] = feedback;
    end
  endfunction

  // DATA PACKET ENCODER
  function automatic void encode_channel(sample_t sample, output logic [9:0] words [4]);
    logic [23:0] audio;
    logic parity;
    audio = sample_audio(sample);
    parity = ^{audio, sample_v(sample), sample_u(sample), sample_c(sample)};
    words[0] = anc_word({audio[3:0], sample_z(sample), 3'b000});
    words[1] = anc_word(audio[11:4]);
    words[2] = anc_word(audio[19:12]);
    words[3] = anc_word({parity, sample_c(sample), sample_u(sample), sample_v(sample), audio[23:20]});
  endfunction

  function automatic void encode_data_packet(int group, int dbn, int phase, bit mpf,
                                             sample_t samples [4], output logic [9:0] words []);
    logic [9:0] channel_words [4];
    logic [7:0] ecc [6];
    logic [12:0] clock_phase;
    clock_phase = 13'(phase);
    words = new[DATA_PACKET_WORDS];
    words[0] = 10'h000;
    words[1] = 10'h3FF;
    words[2] = 10'h3FF;
    words[3] = anc_word(data_did(group));
    words[4] = anc_word(8'(dbn));
    words[5] = anc_word(8'd24);
    words[6] = anc_word(clock_phase[7:0]);
    words[7] = anc_word({2'b00, clock_phase[12], mpf, clock_phase[11:8]});
    for (int channel = 0; channel < 4; channel++) begin
      encode_channel(samples[channel], channel_words);
      for (int i = 0; i < 4; i++)
        words[8 + 4 * channel + i] = channel_words[i];
    end
    data_packet_ecc(words, ecc);
    for (int i = 0; i < 6; i++)
      words[24 + i] = anc_word(ecc[i]);
    words[30] = anc_checksum(words, 3, 29);
  endfunction

  // DATA PACKET DECODER
  // Fields are read back without judgement; the caller re-encodes them and compares every word.
  function automatic void decode_data_packet(logic [9:0] words [], output int group, output int dbn,
                                             output int phase, output bit mpf,
                                             output sample_t samples [4]);
    logic [23:0] audio;
    int at;
    group = data_group(words[3]);
    dbn = int'(words[4][7:0]);
    phase = int'({words[7][5], words[7][3:0], words[6][7:0]});
    mpf = words[7][4];
    for (int channel = 0; channel < 4; channel++) begin
      at = 8 + 4 * channel;
      audio = {words[at + 3][3:0], words[at + 2][7:0], words[at + 1][7:0], words[at][7:4]};
      samples[channel] = make_sample(audio, words[at + 3][4], words[at + 3][5], words[at + 3][6],
                                     words[at][3]);
    end
  endfunction

  // CONTROL PACKET
  // Contents are fixed: no frame numbering, both channel pairs 48 kHz asynchronous, four channels
  // active, no delay.
  function automatic void encode_control_packet(int group, output logic [9:0] words []);
    words = new[CONTROL_PACKET_WORDS];
    words[0] = 10'h000;
    words[1] = 10'h3FF;
    words[2] = 10'h3FF;
    words[3] = anc_word(control_did(group));
    words[4] = anc_word(8'h00);
    words[5] = anc_word(8'd11);
    for (int i = 6; i < 17; i++)
      words[i] = anc_word(8'h00);
    words[7] = anc_word(8'h11);
    words[8] = anc_word(8'h0F);
    words[17] = anc_checksum(words, 3, 16);
  endfunction

  // PAYLOAD FORMATS
  function automatic int bytes_per_sample(int format);
    case (format)
      FORMAT_L16: return 2;
      FORMAT_L24: return 3;
      default: return 4;
    endcase
  endfunction

  // Subframe word of one payload sample: {audio[23:0], tag, b, c, u, v}
  function automatic logic [31:0] payload_subframe(int format, logic [31:0] sample_bytes,
                                                   logic [31:0] timestamp);
    logic [7:0] label;
    case (format)
      FORMAT_L16: return {sample_bytes[31:16], 8'h00, timestamp[9:6], 4'b0000};
      FORMAT_L24: return {sample_bytes[31:8], timestamp[9:6], 4'b0000};
      default: begin
        label = sample_bytes[31:24];
        return {sample_bytes[23:0], timestamp[9:6], label[5:4] == 2'b11, label[2], label[1], label[0]};
      end
    endcase
  endfunction

  // MEDIA CLOCK
  function automatic logic [31:0] media_count(logic [47:0] seconds, logic [29:0] nanoseconds);
    logic [63:0] whole;
    logic [63:0] part;
    whole = 64'(seconds) * 64'd48000;
    part = (64'(nanoseconds) * 64'd48000) / 64'd1000000000;
    return 32'(whole + part);
  endfunction

  // Nanosecond within the second at which the next count starts (1e9 when it starts the next second)
  function automatic logic [31:0] next_instant_ns(logic [29:0] nanoseconds);
    logic [63:0] index;
    index = (64'(nanoseconds) * 64'd48000) / 64'd1000000000 + 1;
    return 32'((index * 64'd1000000000 + 64'd47999) / 64'd48000);
  endfunction

  // SDI WORDS
  function automatic logic [9:0] trs_xyz(bit field, bit vertical, bit horizontal);
    return {1'b1, field, vertical, horizontal, vertical ^ horizontal, field ^ horizontal,
            field ^ vertical, field ^ vertical ^ horizontal, 2'b00};
  endfunction

  function automatic logic [9:0] line_word0(int line);
    logic [10:0] number;
    number = 11'(line);
    return {~number[6], number[6:0], 2'b00};
  endfunction

  function automatic logic [9:0] line_word1(int line);
    logic [10:0] number;
    number = 11'(line);
    return {1'b1, 3'b000, number[10:7], 2'b00};
  endfunction

  // PARSER COUNTERS, IN REGISTER ORDER FROM FRAMES_ACCEPTED
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_UNMATCHED = 1;
  localparam int COUNT_MALFORMED = 2;
  localparam int COUNT_ERRORED = 3;
  localparam int COUNT_SSRC = 4;
  localparam int COUNT_GAP = 5;
  localparam int COUNT_DUPLICATE = 6;
  localparam int COUNT_LATE = 7;
  localparam int COUNT_OVERFLOW = 8;
  localparam int COUNTERS = 9;

  // AXI4-STREAM FRAMES
  class margam_frame;
    byte unsigned data[$];
    bit error;              // tuser with tlast
    int flow;               // -1 for frames that carry no flow samples
    int format;
    int base;
    int channels;
    logic [31:0] timestamp;
    logic [15:0] sequence_number;
    int samples;
    int verdict;            // COUNT_ACCEPTED when the headers pass, else the counter that takes it
    bit space_unknown;      // the packet FIFO may lack room for it
    int outcome;            // 0 dropped, 1 accepted, 2 either
    int payload_offset;
    longint first_cycle;    // fabric edges of the first and last beat
    longint last_cycle;
    bit done;
  endclass

endpackage
