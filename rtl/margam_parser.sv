// RTP stream parser with the flow table, feeding the packet FIFO.
module margam_parser
  import margam_pkg::FLOWS;
  import margam_pkg::FORMAT_L16;
  import margam_pkg::FORMAT_L24;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,

  // STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // REGISTER BUS
  input  logic        rbus_valid,
  input  logic        rbus_write,
  input  logic [11:2] rbus_addr,
  input  logic [31:0] rbus_wdata,
  output logic        rbus_ack,
  output logic [31:0] rbus_rdata,
  output logic        rbus_err,

  // PACKET FIFO
  output logic        fifo_start,
  output logic        fifo_write,
  output logic        fifo_header,
  output logic [63:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort,
  input  logic [8:0]  fifo_space,

  // EVENTS
  output logic        event_dropped,
  output logic        event_sequence,
  output logic        event_overflow
);

  localparam int BEAT_BITS = 14;
  localparam int HEADER_BYTES = 27;

  // Byte offsets of the captured header bytes in an untagged frame. A VLAN tag moves every
  // byte from offset 12 on by four.
  localparam int BYTE_OFFSET [HEADER_BYTES] = '{
    12, 13,                 // EtherType
    14,                     // version and IHL
    16, 17,                 // total length
    20, 21,                 // flags and fragment offset
    23,                     // protocol
    30, 31, 32, 33,         // destination address
    36, 37,                 // destination port
    38, 39,                 // UDP length
    42,                     // RTP version, padding, extension, CSRC count
    44, 45,                 // sequence number
    46, 47, 48, 49,         // timestamp
    50, 51, 52, 53          // SSRC
  };

  localparam int PORT_DONE_OFFSET = 37;
  localparam int RTP_DONE_OFFSET = 42;
  localparam int SSRC_DONE_OFFSET = 53;

  // Outcome of a frame, one counter each
  localparam int OUTCOME_ACCEPTED = 0;
  localparam int OUTCOME_UNMATCHED = 1;
  localparam int OUTCOME_MALFORMED = 2;
  localparam int OUTCOME_ERRORED = 3;
  localparam int OUTCOME_SSRC = 4;
  localparam int OUTCOME_DUPLICATE = 5;
  localparam int OUTCOME_OVERFLOW = 6;

  // FLOW TABLE
  logic [FLOWS-1:0]       flow_enable;
  logic [1:0]             flow_format [FLOWS];
  logic [5:0]             flow_base [FLOWS];
  logic [5:0]             flow_count [FLOWS];
  logic [31:0]            flow_address [FLOWS];
  logic [15:0]            flow_port [FLOWS];
  logic [31:0]            flow_ssrc [FLOWS];
  logic [15:0]            flow_last [FLOWS];
  logic [FLOWS-1:0]       flow_sequence_valid;
  logic [FLOWS-1:0]       flow_written;         // entry written in this cycle

  // FIFO WRITE SIDE STATE
  logic fifo_ready;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= 1'b1;
    end
  end

  // INPUT REGISTER
  logic                   ready;
  logic                   skip;                 // discarding up to tlast after reset
  logic                   frame_lost;           // FIFO write side seen in reset during the frame
  logic                   beat_lost;
  logic [BEAT_BITS-1:0]   next_beat;
  logic                   in_valid;
  logic [63:0]            in_data;
  logic [7:0]             in_keep;
  logic                   in_last;
  logic                   in_user;
  logic                   in_lost;
  logic [BEAT_BITS-1:0]   in_beat;
  logic                   accept;

  assign s_axis_tready = ready;
  assign accept = s_axis_tvalid && ready;

  // A frame that meets the FIFO write side in reset at any of its beats, or between them, is
  // marked here and dropped at its tlast. The parser keeps the frame boundaries meanwhile.
  assign beat_lost = !fifo_ready || ((next_beat != '0) && frame_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skip <= 1'b1;
      frame_lost <= 1'b0;
      next_beat <= '0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_user <= 1'b0;
      in_lost <= 1'b0;
      in_beat <= '0;
    end else begin
      ready <= 1'b1;
      in_valid <= accept && !skip;
      if (accept) begin
        in_last <= s_axis_tlast;
        in_user <= s_axis_tuser;
        in_lost <= beat_lost;
        in_beat <= next_beat;
        frame_lost <= beat_lost && !s_axis_tlast;
        if (s_axis_tlast) begin
          next_beat <= '0;
          skip <= 1'b0;
        end else if (next_beat != '1) begin
          next_beat <= next_beat + 1'b1;
        end
      end else if (next_beat != '0) begin
        frame_lost <= beat_lost;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
  end

  // HEADER CAPTURE
  logic                   frame_start;
  logic                   tag_seen;
  logic                   vlan;
  logic                   vlan_now;
  logic [7:0]             header_byte [HEADER_BYTES];
  logic                   port_done;
  logic                   rtp_done;
  logic                   ssrc_done;
  logic                   ext_done;
  logic                   frame_ended;
  logic                   decided;
  logic                   port_hit;
  logic                   rtp_hit;
  logic                   ssrc_hit;
  logic [4:0]             ext_offset;           // in 4-byte units
  logic                   ext_hit;
  logic [15:0]            ext_length;

  assign frame_start = in_valid && (in_beat == '0);
  assign tag_seen = (in_data[39:32] == 8'h81) && (in_data[47:40] == 8'h00);
  assign vlan_now = (in_beat == BEAT_BITS'(1)) ? tag_seen : vlan;

  assign port_hit = in_beat == BEAT_BITS'(vlan_now ? (PORT_DONE_OFFSET + 4) / 8 : PORT_DONE_OFFSET / 8);
  assign rtp_hit = in_beat == BEAT_BITS'(vlan_now ? (RTP_DONE_OFFSET + 4) / 8 : RTP_DONE_OFFSET / 8);
  assign ssrc_hit = in_beat == BEAT_BITS'(vlan_now ? (SSRC_DONE_OFFSET + 4) / 8 : SSRC_DONE_OFFSET / 8);

  for (genvar e = 0; e < HEADER_BYTES; e++) begin : g_capture
    localparam int PLAIN = BYTE_OFFSET[e];
    localparam int TAGGED = BYTE_OFFSET[e] + 4;

    logic hit;

    assign hit = in_valid && (vlan_now ? (in_beat == BEAT_BITS'(TAGGED / 8)) : (in_beat == BEAT_BITS'(PLAIN / 8)));

    always_ff @(posedge clk) begin
      if (hit) begin
        header_byte[e] <= vlan_now ? in_data[8 * (TAGGED % 8) +: 8] : in_data[8 * (PLAIN % 8) +: 8];
      end
    end
  end

  // HEADER FIELDS
  logic [15:0] ether_type;
  logic [7:0]  version_ihl;
  logic [15:0] total_length;
  logic        more_fragments;
  logic [12:0] fragment_offset;
  logic [7:0]  protocol;
  logic [31:0] destination;
  logic [15:0] port;
  logic [15:0] udp_length;
  logic [7:0]  rtp_first;
  logic [15:0] sequence_number;
  logic [31:0] timestamp;
  logic [31:0] ssrc;
  logic [3:0]  csrc_count;
  logic        extension;

  assign ether_type = {header_byte[0], header_byte[1]};
  assign version_ihl = header_byte[2];
  assign total_length = {header_byte[3], header_byte[4]};
  assign more_fragments = header_byte[5][5];
  assign fragment_offset = {header_byte[5][4:0], header_byte[6]};
  assign protocol = header_byte[7];
  assign destination = {header_byte[8], header_byte[9], header_byte[10], header_byte[11]};
  assign port = {header_byte[12], header_byte[13]};
  assign udp_length = {header_byte[14], header_byte[15]};
  assign rtp_first = header_byte[16];
  assign sequence_number = {header_byte[17], header_byte[18]};
  assign timestamp = {header_byte[19], header_byte[20], header_byte[21], header_byte[22]};
  assign ssrc = {header_byte[23], header_byte[24], header_byte[25], header_byte[26]};
  assign csrc_count = rtp_first[3:0];
  assign extension = rtp_first[4];

  // The extension length sits after the CSRC list, at lane 0 or 4 of its beat
  assign ext_offset = 5'd14 + {1'b0, csrc_count} + {4'd0, vlan};
  assign ext_hit = in_valid && rtp_done && extension && !ext_done && (in_beat == BEAT_BITS'(ext_offset[4:1]));

  always_ff @(posedge clk) begin
    if (ext_hit) begin
      ext_length <= ext_offset[0] ? {in_data[39:32], in_data[47:40]} : {in_data[7:0], in_data[15:8]};
    end
  end

  // A frame is decided once its SSRC, and its extension length if it has one, are captured,
  // or when it ends first with the SSRC captured. Shorter frames get no decision.
  logic fire;

  assign fire = !decided && ssrc_done && (!extension || ext_done || frame_ended);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vlan <= 1'b0;
      port_done <= 1'b0;
      rtp_done <= 1'b0;
      ssrc_done <= 1'b0;
      ext_done <= 1'b0;
      frame_ended <= 1'b0;
      decided <= 1'b0;
    end else begin
      if (in_valid && (in_beat == BEAT_BITS'(1))) begin
        vlan <= tag_seen;
      end
      if (in_valid) begin
        frame_ended <= in_last;
      end
      if (frame_start) begin
        port_done <= 1'b0;
        rtp_done <= 1'b0;
        ssrc_done <= 1'b0;
        ext_done <= 1'b0;
        decided <= 1'b0;
      end else begin
        if (in_valid && port_hit) begin
          port_done <= 1'b1;
        end
        if (in_valid && rtp_hit) begin
          rtp_done <= 1'b1;
        end
        if (in_valid && ssrc_hit) begin
          ssrc_done <= 1'b1;
        end
        if (ext_hit) begin
          ext_done <= 1'b1;
        end
        if (fire) begin
          decided <= 1'b1;
        end
      end
    end
  end

  // LENGTHS
  logic [16:0] udp_end;                       // frame bytes needed up to the end of UDP
  logic        length_match;
  logic [19:0] payload_plain;                 // payload bytes without an extension
  logic [19:0] payload_extended;              // payload bytes less the extension header
  logic [5:0]  start_plain;                   // payload offset less 2, in 4-byte units
  logic [5:0]  start_extended;

  always_ff @(posedge clk) begin
    udp_end <= 17'd34 + {14'd0, vlan, 2'b00} + {1'b0, udp_length};
    length_match <= {1'b0, total_length} == ({1'b0, udp_length} + 17'd20);
    payload_plain <= {4'd0, udp_length} - 20'd20 - {14'd0, csrc_count, 2'b00};
    payload_extended <= {4'd0, udp_length} - 20'd24 - {14'd0, csrc_count, 2'b00};
    start_plain <= 6'd13 + {5'd0, vlan} + {2'd0, csrc_count};
    start_extended <= 6'd14 + {5'd0, vlan} + {2'd0, csrc_count};
  end

  // FLOW LOOKUP
  logic                   looked_up;
  logic                   match_load;
  logic [FLOWS-1:0]       match;
  logic                   select_hit;
  logic [2:0]             select_flow;
  logic [1:0]             select_format;
  logic [5:0]             select_base;
  logic [5:0]             select_count;
  logic [31:0]            select_ssrc;
  logic [15:0]            select_last;
  logic                   select_sequence_valid;
  logic [FLOWS-1:0]       entry_written;        // entries written since the lookup
  logic [2:0]             lowest_match;

  assign match_load = port_done && !looked_up;

  always_comb begin
    lowest_match = '0;
    for (int f = FLOWS - 1; f >= 0; f--) begin
      if (match[f]) begin
        lowest_match = 3'(f);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looked_up <= 1'b0;
      match <= '0;
      entry_written <= '0;
    end else begin
      if (frame_start) begin
        looked_up <= 1'b0;
      end else if (match_load) begin
        looked_up <= 1'b1;
      end
      if (match_load) begin
        for (int f = 0; f < FLOWS; f++) begin
          match[f] <= flow_enable[f] && (flow_address[f] == destination) && (flow_port[f] == port);
        end
        entry_written <= flow_written;
      end else begin
        entry_written <= entry_written | flow_written;
      end
    end
  end

  // Select registers follow the held match. A table write after the lookup drops the frame,
  // so they never need to hold older contents.
  always_ff @(posedge clk) begin
    select_hit <= |match;
    select_flow <= lowest_match;
    select_format <= flow_format[lowest_match];
    select_base <= flow_base[lowest_match];
    select_count <= flow_count[lowest_match];
    select_ssrc <= flow_ssrc[lowest_match];
    select_last <= flow_last[lowest_match];
    select_sequence_valid <= flow_sequence_valid[lowest_match];
  end

  // CHECK STAGE
  logic        check_valid;
  logic        check_type_ok;
  logic        check_ip_ok;
  logic        check_rtp_ok;
  logic        check_hit;
  logic        check_ssrc_ok;
  logic [15:0] check_difference;
  logic        check_sequence_valid;
  logic [19:0] check_payload;
  logic [14:0] check_start;
  logic [2:0]  check_flow;
  logic [1:0]  check_format;
  logic [5:0]  check_base;
  logic [5:0]  check_count;
  logic [15:0] check_sequence;
  logic [31:0] check_timestamp;
  logic [16:0] check_udp_end;
  logic        check_format_ok;
  logic        check_range_ok;
  logic [8:0]  check_set_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    check_type_ok <= (ether_type == 16'h0800) && (protocol == 8'd17);
    check_ip_ok <= (version_ihl == 8'h45) && !more_fragments && (fragment_offset == '0) && length_match;
    check_rtp_ok <= (rtp_first[7:6] == 2'd2) && !rtp_first[5] && (!extension || ext_done);
    check_hit <= select_hit;
    check_ssrc_ok <= ssrc == select_ssrc;
    check_difference <= sequence_number - select_last;
    check_sequence_valid <= select_sequence_valid;
    check_payload <= extension ? payload_extended - {2'd0, ext_length, 2'b00} : payload_plain;
    check_start <= extension ? {9'd0, start_extended} + ext_length[14:0] : {9'd0, start_plain};
    check_flow <= select_flow;
    check_format <= select_format;
    check_base <= select_base;
    check_count <= select_count;
    check_sequence <= sequence_number;
    check_timestamp <= timestamp;
    check_udp_end <= udp_end;
    check_format_ok <= select_format != 2'd3;
    check_range_ok <= ({1'b0, select_base} + {1'b0, select_count}) < 7'd64;
    case (select_format)
      FORMAT_L16: check_set_bytes <= {2'd0, select_count, 1'b0} + 9'd2;
      FORMAT_L24: check_set_bytes <= {2'd0, select_count, 1'b0} + {3'd0, select_count} + 9'd3;
      default: check_set_bytes <= {1'b0, select_count, 2'b00} + 9'd4;
    endcase
  end

  // VERDICT
  logic                 verdict_new;
  logic                 verdict_unmatched;
  logic                 verdict_malformed;
  logic                 verdict_ssrc_bad;
  logic                 verdict_duplicate;
  logic                 verdict_gap;
  logic                 verdict_late;
  logic [10:0]          verdict_bytes;
  logic [8:0]           verdict_words;
  logic [BEAT_BITS-1:0] verdict_first_beat;     // beat holding the first payload byte
  logic                 verdict_shift6;         // payload starts at lane 6, else lane 2
  logic [6:0]           verdict_last_mask;      // bytes 1 to 7 kept in the last word
  logic [2:0]           verdict_flow;
  logic [1:0]           verdict_format;
  logic [5:0]           verdict_base;
  logic [5:0]           verdict_count;
  logic [15:0]          verdict_sequence;
  logic [31:0]          verdict_timestamp;
  logic [16:0]          verdict_udp_end;
  logic                 payload_ok;

  assign payload_ok = (check_payload[19:11] == '0) && (check_payload[10:0] != '0);

  // SAMPLE SETS
  // The payload is whole sets when it is 0 modulo the set size. The remainder starts at the
  // payload's low three bits and adds 8 once a cycle for each 8 bytes above them. The payload
  // words reach the writer at most one a cycle and the first of them after the verdict, so
  // the remainder is final by the frame's last word. check_set_bytes holds until the next
  // frame's lookup, which comes later still. A frame of broken sets may therefore start its
  // write, and is rewound at its end like a truncated one.
  // Sizes below 9 (2, 3, 4, 6 and 8) are counted modulo 24, a multiple of each, so that a
  // single subtraction always keeps the remainder in range.
  logic       set_small;
  logic [8:0] set_modulus;
  logic [7:0] set_remainder;
  logic [7:0] set_words_left;
  logic [8:0] set_sum;
  logic       sets_whole;

  assign set_small = check_set_bytes < 9'd9;
  assign set_modulus = set_small ? 9'd24 : check_set_bytes;
  assign set_sum = {1'b0, set_remainder} + 9'd8;

  always_comb begin
    if (!set_small) begin
      sets_whole = set_remainder == '0;
    end else begin
      case (check_set_bytes[3:0])
        4'd2: sets_whole = !set_remainder[0];
        4'd3: sets_whole = set_remainder inside {8'd0, 8'd3, 8'd6, 8'd9, 8'd12, 8'd15, 8'd18, 8'd21};
        4'd4: sets_whole = set_remainder[1:0] == '0;
        4'd6: sets_whole = set_remainder inside {8'd0, 8'd6, 8'd12, 8'd18};
        default: sets_whole = set_remainder[2:0] == '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      set_remainder <= {5'd0, check_payload[2:0]};
      set_words_left <= check_payload[10:3];
    end else if (set_words_left != '0) begin
      set_remainder <= (set_sum >= set_modulus) ? 8'(set_sum - set_modulus) : set_sum[7:0];
      set_words_left <= set_words_left - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_new <= 1'b0;
    end else begin
      verdict_new <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      verdict_unmatched <= !check_type_ok || !check_hit;
      verdict_malformed <= !check_ip_ok || !check_rtp_ok || !payload_ok || !check_format_ok || !check_range_ok;
      verdict_ssrc_bad <= !check_ssrc_ok;
      verdict_duplicate <= check_sequence_valid && (check_difference == 16'd0);
      verdict_gap <= check_sequence_valid && !check_difference[15] && (check_difference > 16'd1);
      verdict_late <= check_sequence_valid && check_difference[15];
      verdict_bytes <= check_payload[10:0];
      verdict_words <= 9'(({1'b0, check_payload[10:0]} + 12'd7) >> 3);
      verdict_first_beat <= check_start[14:1];
      verdict_shift6 <= check_start[0];
      // A last word holds 1 to 8 bytes, so its first byte is always kept and has no mask bit.
      // A register for it would always load 1, and synthesis would fold it to that constant,
      // while the RTL would start it from any value.
      for (int b = 1; b < 8; b++) begin
        verdict_last_mask[7 - b] <= (check_payload[2:0] == 3'd0) || (3'(b) < check_payload[2:0]);
      end
      verdict_flow <= check_flow;
      verdict_format <= check_format;
      verdict_base <= check_base;
      verdict_count <= check_count;
      verdict_sequence <= check_sequence;
      verdict_timestamp <= check_timestamp;
      verdict_udp_end <= check_udp_end;
    end
  end

  // PAYLOAD DELAY
  // Beats wait three cycles so that the verdict is ready when the first payload word
  // reaches the writer. Lanes are popcounted here since tkeep only matters on the last beat.
  localparam int DELAY = 3;

  logic                 delay_valid [DELAY];
  logic                 delay_first [DELAY];
  logic                 delay_last [DELAY];
  logic                 delay_user [DELAY];
  logic                 delay_lost [DELAY];
  logic                 delay_header [DELAY];   // SSRC captured by the end of this beat
  logic [3:0]           delay_bytes [DELAY];
  logic [63:0]          delay_data [DELAY];
  logic [3:0]           keep_count;

  always_comb begin
    keep_count = '0;
    for (int b = 0; b < 8; b++) begin
      keep_count = keep_count + {3'd0, in_keep[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < DELAY; d++) begin
        delay_valid[d] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= in_valid;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_first[0] <= in_beat == '0;
    delay_last[0] <= in_last;
    delay_user[0] <= in_user;
    delay_lost[0] <= in_lost;
    delay_header[0] <= ssrc_done || ssrc_hit;
    delay_bytes[0] <= keep_count;
    delay_data[0] <= in_data;
    for (int d = 1; d < DELAY; d++) begin
      delay_first[d] <= delay_first[d - 1];
      delay_last[d] <= delay_last[d - 1];
      delay_user[d] <= delay_user[d - 1];
      delay_lost[d] <= delay_lost[d - 1];
      delay_header[d] <= delay_header[d - 1];
      delay_bytes[d] <= delay_bytes[d - 1];
      delay_data[d] <= delay_data[d - 1];
    end
  end

  // BYTE ALIGNER
  // Word j holds the bytes of beat j-1 from the payload lane on and of beat j below it.
  // The beat after the last one of a frame flushes the frame's final word.
  logic                 hold_pending;
  logic [63:0]          hold_data;
  logic [BEAT_BITS-1:0] hold_beat;
  logic                 hold_last;
  logic                 hold_user;
  logic                 hold_lost;
  logic                 hold_header;
  logic [3:0]           hold_bytes;
  logic                 align_emit;
  logic [63:0]          align_next;
  logic [127:0]         align_window;

  logic                 word_valid;
  logic [63:0]          word_data;
  logic [BEAT_BITS-1:0] word_beat;              // beat holding the word's first byte
  logic                 word_end;               // final word of the frame
  logic                 word_user;
  logic                 word_lost;              // frame met the FIFO write side in reset
  logic                 word_header;
  logic [16:0]          word_frame_bytes;

  assign align_emit = hold_pending && (delay_valid[DELAY - 1] || hold_last);
  assign align_next = (delay_valid[DELAY - 1] && !hold_last) ? delay_data[DELAY - 1] : 64'd0;
  assign align_window = {align_next, hold_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
      hold_beat <= '0;
      hold_last <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (delay_valid[DELAY - 1]) begin
        hold_pending <= 1'b1;
        hold_last <= delay_last[DELAY - 1];
        if (delay_first[DELAY - 1]) begin
          hold_beat <= '0;
        end else if (hold_beat != '1) begin
          hold_beat <= hold_beat + 1'b1;
        end
      end else if (hold_last) begin
        hold_pending <= 1'b0;
      end
      word_valid <= align_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[DELAY - 1]) begin
      hold_data <= delay_data[DELAY - 1];
      hold_user <= delay_user[DELAY - 1];
      hold_lost <= delay_lost[DELAY - 1];
      hold_header <= delay_header[DELAY - 1];
      hold_bytes <= delay_bytes[DELAY - 1];
    end
    for (int b = 0; b < 8; b++) begin
      word_data[63 - 8 * b -: 8] <= verdict_shift6 ? align_window[8 * (b + 6) +: 8] : align_window[8 * (b + 2) +: 8];
    end
    word_beat <= hold_beat;
    word_end <= hold_last;
    word_user <= hold_user;
    word_lost <= hold_lost;
    word_header <= hold_header;
    word_frame_bytes <= {hold_beat, 3'b000} + {13'd0, hold_bytes};
  end

  // WRITER
  logic        write_started;
  logic        write_lost;                       // no room, or the FIFO was reset under the frame
  logic        write_active;
  logic [8:0]  write_remaining;
  logic        first_word;
  logic        take_word;
  logic        last_word;
  logic        start_now;
  logic        start_room;
  logic        truncated;
  logic        touched;
  logic [6:0]  outcome;
  logic        outcome_valid;
  logic        accept_gap;
  logic        accept_late;
  logic        publish;
  logic        discard;
  logic [63:0] masked_word;

  assign start_room = fifo_space >= (verdict_words + 9'd1);
  assign start_now = verdict_new && !verdict_unmatched && !verdict_malformed && !verdict_ssrc_bad
                     && !verdict_duplicate && fifo_ready && start_room;

  assign first_word = word_valid && write_started && !write_active && (word_beat == verdict_first_beat);
  assign take_word = word_valid && write_started && !write_lost && fifo_ready
                     && (first_word || (write_active && (write_remaining != '0)));
  assign last_word = first_word ? (verdict_words == 9'd1) : (write_remaining == 9'd1);

  assign masked_word[63:56] = word_data[63:56];
  for (genvar b = 1; b < 8; b++) begin : g_mask
    assign masked_word[63 - 8 * b -: 8] = (last_word && !verdict_last_mask[7 - b]) ? 8'd0 : word_data[63 - 8 * b -: 8];
  end

  assign truncated = word_frame_bytes < verdict_udp_end;
  assign touched = entry_written[verdict_flow] || flow_written[verdict_flow];

  always_comb begin
    outcome = '0;
    if (word_user) begin
      outcome[OUTCOME_ERRORED] = 1'b1;
    end else if (!word_header) begin
      outcome[OUTCOME_MALFORMED] = 1'b1;
    end else if (verdict_unmatched || touched) begin
      outcome[OUTCOME_UNMATCHED] = 1'b1;
    end else if (verdict_malformed || truncated || !sets_whole) begin
      outcome[OUTCOME_MALFORMED] = 1'b1;
    end else if (verdict_ssrc_bad) begin
      outcome[OUTCOME_SSRC] = 1'b1;
    end else if (verdict_duplicate) begin
      outcome[OUTCOME_DUPLICATE] = 1'b1;
    end else if (word_lost || !write_started || write_lost || !fifo_ready) begin
      outcome[OUTCOME_OVERFLOW] = 1'b1;
    end else begin
      outcome[OUTCOME_ACCEPTED] = 1'b1;
    end
  end

  assign outcome_valid = word_valid && word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_started <= 1'b0;
      write_lost <= 1'b0;
      write_active <= 1'b0;
      write_remaining <= '0;
      publish <= 1'b0;
      discard <= 1'b0;
    end else begin
      publish <= outcome_valid && outcome[OUTCOME_ACCEPTED];
      discard <= outcome_valid && !outcome[OUTCOME_ACCEPTED] && write_started && !write_lost && fifo_ready;
      if (outcome_valid) begin
        write_started <= 1'b0;
        write_lost <= 1'b0;
        write_active <= 1'b0;
      end else begin
        if (start_now) begin
          write_started <= 1'b1;
        end
        if (write_started && !fifo_ready) begin
          write_lost <= 1'b1;
        end
        if (first_word) begin
          write_active <= 1'b1;
        end
      end
      if (take_word) begin
        write_remaining <= first_word ? verdict_words - 9'd1 : write_remaining - 9'd1;
      end
    end
  end

  // FIFO OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_start <= 1'b0;
      fifo_write <= 1'b0;
      fifo_header <= 1'b0;
      fifo_commit <= 1'b0;
      fifo_abort <= 1'b0;
    end else begin
      fifo_start <= start_now;
      fifo_write <= take_word;
      fifo_header <= publish && fifo_ready;
      fifo_commit <= publish && fifo_ready;
      fifo_abort <= discard && fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (publish) begin
      fifo_data <= {4'd0, verdict_count, verdict_base, verdict_format, verdict_flow, verdict_bytes, verdict_timestamp};
    end else begin
      fifo_data <= masked_word;
    end
  end

  // SEQUENCE STATE
  assign accept_gap = outcome_valid && outcome[OUTCOME_ACCEPTED] && verdict_gap;
  assign accept_late = outcome_valid && outcome[OUTCOME_ACCEPTED] && verdict_late;

  // REGISTER BUS
  logic       bus_counter;
  logic       bus_flow;
  logic [3:0] bus_counter_index;
  logic [2:0] bus_flow_index;
  logic [2:0] bus_flow_register;
  logic       bus_write;

  assign bus_counter = ((rbus_addr[11:6] == 6'd0) && rbus_addr[5]) || (rbus_addr[11:2] == 10'h010);
  assign bus_counter_index = rbus_addr[6:2] == 5'h10 ? 4'd8 : {1'b0, rbus_addr[4:2]};
  assign bus_flow = (rbus_addr[11:8] == 4'h1) && (rbus_addr[4:2] <= 3'd4);
  assign bus_flow_index = rbus_addr[7:5];
  assign bus_flow_register = rbus_addr[4:2];
  assign bus_write = rbus_valid && rbus_write;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    assign flow_written[f] = bus_write && bus_flow && (bus_flow_index == 3'(f)) && (bus_flow_register <= 3'd3);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flow_enable[f] <= 1'b0;
        flow_format[f] <= '0;
        flow_base[f] <= '0;
        flow_count[f] <= '0;
        flow_address[f] <= '0;
        flow_port[f] <= '0;
        flow_ssrc[f] <= '0;
        flow_last[f] <= '0;
        flow_sequence_valid[f] <= 1'b0;
      end else begin
        if (flow_written[f]) begin
          case (bus_flow_register)
            3'd0: begin
              flow_enable[f] <= rbus_wdata[0];
              flow_format[f] <= rbus_wdata[2:1];
              flow_base[f] <= rbus_wdata[13:8];
              flow_count[f] <= rbus_wdata[21:16];
            end
            3'd1: flow_address[f] <= rbus_wdata;
            3'd2: flow_port[f] <= rbus_wdata[15:0];
            default: flow_ssrc[f] <= rbus_wdata;
          endcase
        end

        // A register write beats the state update of a frame that ends in the same cycle
        if (flow_written[f]) begin
          flow_sequence_valid[f] <= 1'b0;
        end else if (outcome_valid && outcome[OUTCOME_ACCEPTED] && (verdict_flow == 3'(f))) begin
          flow_sequence_valid[f] <= 1'b1;
          if (!verdict_late) begin
            flow_last[f] <= verdict_sequence;
          end
        end
      end
    end
  end

  // COUNTERS
  logic [15:0] counter [9];
  logic [8:0]  counter_event;                // in register map order

  assign counter_event[0] = outcome_valid && outcome[OUTCOME_ACCEPTED];
  assign counter_event[1] = outcome_valid && outcome[OUTCOME_UNMATCHED];
  assign counter_event[2] = outcome_valid && outcome[OUTCOME_MALFORMED];
  assign counter_event[3] = outcome_valid && outcome[OUTCOME_ERRORED];
  assign counter_event[4] = outcome_valid && outcome[OUTCOME_SSRC];
  assign counter_event[5] = accept_gap;
  assign counter_event[6] = outcome_valid && outcome[OUTCOME_DUPLICATE];
  assign counter_event[7] = accept_late;
  assign counter_event[8] = outcome_valid && outcome[OUTCOME_OVERFLOW];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 9; c++) begin
        counter[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 9; c++) begin
        if (bus_write && bus_counter && (bus_counter_index == 4'(c))) begin
          counter[c] <= {15'd0, counter_event[c]};
        end else if (counter_event[c]) begin
          counter[c] <= counter[c] + 16'd1;
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dropped <= 1'b0;
      event_sequence <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      event_dropped <= outcome_valid && (outcome[OUTCOME_MALFORMED] || outcome[OUTCOME_ERRORED] || outcome[OUTCOME_SSRC]);
      event_sequence <= accept_gap || accept_late || (outcome_valid && outcome[OUTCOME_DUPLICATE]);
      event_overflow <= outcome_valid && outcome[OUTCOME_OVERFLOW];
    end
  end

  // BUS ANSWER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (bus_counter) begin
      read_value = {16'd0, counter[bus_counter_index]};
    end else begin
      case (bus_flow_register)
        3'd0: read_value = {10'd0, flow_count[bus_flow_index], 2'd0, flow_base[bus_flow_index],
                            5'd0, flow_format[bus_flow_index], flow_enable[bus_flow_index]};
        3'd1: read_value = flow_address[bus_flow_index];
        3'd2: read_value = {16'd0, flow_port[bus_flow_index]};
        3'd3: read_value = flow_ssrc[bus_flow_index];
        default: read_value = {15'd0, flow_sequence_valid[bus_flow_index], flow_last[bus_flow_index]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_ack <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack <= rbus_valid && (bus_counter || bus_flow);
      rbus_rdata <= (rbus_valid && !rbus_write && (bus_counter || bus_flow)) ? read_value : 32'd0;
    end
  end

  assign rbus_err = 1'b0;

endmodule
