`timescale 1ns / 1ps

module margam_sdi_sink #(
  parameter int LINK = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [19:0] in_data,
  input logic        in_valid,
  input bit          in_free_c,
  input bit          in_free_y,
  input bit          in_eav,
  input bit          in_has_trs,
  input int          in_line_index,
  input int          in_line_number,
  input int          in_cycles_per_word,
  input bit          interlaced,
  input logic [19:0] out_data,
  input logic        out_valid
);

  import margam_tb_pkg::*;

  localparam int DEPTH = 16;
  localparam int LINES = 1024;
  localparam int CHROMA = 0;
  localparam int LUMA = 1;

  // Edges after a video release
  localparam int FIRST_TAKEN_EDGE = 3;
  localparam int FIRST_OUTPUT_EDGE = FIRST_TAKEN_EDGE + VIDEO_LATENCY;

  real period_ns = 6.734;

  // INPUT HISTORY BY CYCLE
  logic [19:0] past_data [DEPTH];
  bit past_valid [DEPTH];
  bit past_free [DEPTH][2];
  bit past_eav [DEPTH];
  bit past_trs [DEPTH];
  int past_line [DEPTH];
  int past_number [DEPTH];
  longint cycle = 0;
  longint settle_until = 0;
  bit reset_output_seen = 1'b0;
  bit reset_acted = 1'b0;

  // RESET RELEASE STATE
  int release_edge = -1;              // no release pending
  bit release_exact = 1'b0;
  bit early_output_reported = 1'b0;
  logic [19:0] first_data = '0;
  logic first_valid = 1'b0;
  logic [19:0] untaken_data = '0;    // word of the edge before the first taken one
  int releases_checked = 0;

  // LINE RECORDS BY LINE INDEX
  int line_index_of [LINES];
  realtime line_eav_time [LINES];
  int line_cycles [LINES];
  bit line_trs [LINES];
  int line_number_of [LINES];
  int line_free_c [LINES];
  int line_data [LINES][4];
  int line_control [LINES][4];
  int line_cuts [LINES];
  int line_control_cuts [LINES];

  // PACKET CAPTURE PER STREAM
  bit capturing [2];
  logic [9:0] captured [2][32];
  int captured_count [2];
  int captured_total [2];
  int captured_line [2];
  int captured_number [2];
  realtime captured_time [2];

  // PER GROUP
  logic [31:0] last_instant [4];
  bit last_known [4];
  int last_dbn [4];
  int rate_checked [4];
  int checksum_checked [4];

  // Buffer pairs of CH1 and CH3 of group 1 by instant, -1 where silent
  logic [31:0] first_group_instant [8];
  int first_group_pairs [8][2];

  // RATE and CS words of the control packet as the interface note gives them, kept apart from
  // the encoder so that one slip cannot hide in both
  localparam logic [9:0] CONTROL_RATE = 10'h211;
  localparam logic [9:0] CONTROL_CHECKSUM [4] = '{10'h10E, 10'h20D, 10'h20C, 10'h10B};

  // After a link enable or a video reset no set from before it may be sent
  bit fresh_only = 1'b0;
  logic [31:0] fresh_from = '0;

  // RESULTS
  int latency = -1;
  logic [15:0] latency_candidates = 16'hFFFE;
  longint words_passed = 0;
  longint words_changed = 0;
  int data_packets = 0;
  int control_packets = 0;
  int resent_packets = 0;
  int silent_samples = 0;
  int doubled_packets = 0;
  int cut_packets = 0;
  int unknown_instants = 0;
  int skipped_instants = 0;
  longint lag_min = 0;
  longint lag_max = 0;
  bit lag_seen = 1'b0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      past_data[i] = '0;
      past_valid[i] = 1'b0;
      past_free[i][0] = 1'b0;
      past_free[i][1] = 1'b0;
      past_eav[i] = 1'b0;
      past_trs[i] = 1'b0;
      past_line[i] = 0;
      past_number[i] = 0;
    end
    for (int i = 0; i < LINES; i++) begin
      line_index_of[i] = -1;
      line_eav_time[i] = 0;
      line_cycles[i] = 1;
      line_trs[i] = 1'b0;
      line_number_of[i] = 0;
      line_free_c[i] = 0;
      line_cuts[i] = 0;
      line_control_cuts[i] = 0;
      for (int group = 0; group < 4; group++) begin
        line_data[i][group] = 0;
        line_control[i][group] = 0;
      end
    end
    for (int group = 0; group < 4; group++) begin
      rate_checked[group] = 0;
      checksum_checked[group] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      first_group_instant[i] = '0;
      first_group_pairs[i] = '{-1, -1};
    end
    for (int stream = 0; stream < 2; stream++) begin
      capturing[stream] = 1'b0;
      captured_count[stream] = 0;
      captured_total[stream] = 0;
      captured_line[stream] = 0;
      captured_number[stream] = 0;
      captured_time[stream] = 0;
      for (int i = 0; i < 32; i++)
        captured[stream][i] = '0;
    end
    restart();
  end

  // Forget the per-group history. Block numbers start again at 1 only after a video reset
  // or a link enable, not after a loss of TRS.
  function automatic void restart(bit numbering = 1'b1);
    fresh_only = numbering && margam_tb.u_ptp.count_known;
    fresh_from = margam_tb.u_ptp.count;
    for (int group = 0; group < 4; group++) begin
      last_instant[group] = '0;
      last_known[group] = 1'b0;
      if (numbering)
        last_dbn[group] = 0;
    end
  endfunction

  function automatic bit known_line(int index);
    return index >= 0 && line_index_of[index % LINES] == index;
  endfunction

  function automatic bit switching_line(int number);
    return number == 8 || (interlaced && number == 570);
  endfunction

  // Two lines must carry the sets of the switching line and the line before it, at two per group
  // per line, so at 1.5G some sets may be dropped there.
  function automatic bit after_switching(int number);
    return number == 9 || number == 10 || (interlaced && (number == 571 || number == 572));
  endfunction

  function automatic bit lenient();
    return margam_tb.u_scoreboard.lenient(LINK);
  endfunction

  function automatic string where();
    return $sformatf("link %0d", LINK);
  endfunction

  // INSTANT OF A DATA PACKET
  // The phase counts words from the EAV of line 'reference'. The builder sees a tick up to ten
  // cycles after the ports, and counts words at its decision stage, four registers after the input.
  function automatic bit find_instant(int reference, int phase, output logic [31:0] found, output longint lag);
    realtime seen;
    realtime instant;
    realtime early;
    realtime late;
    logic [31:0] number;
    lag = 0;
    found = '0;
    if (!known_line(reference) || !line_trs[reference % LINES])
      return 1'b0;
    seen = line_eav_time[reference % LINES] + real'(phase * line_cycles[reference % LINES]) * period_ns;
    early = (8.0 + 2.0) * period_ns + 1.0;
    late = (11.0 + 2.0) * period_ns + 1.0;
    number = margam_tb.u_ptp.count;
    for (int back = 0; back < 96; back++) begin
      instant = margam_tb.u_ptp.instant(number);
      if (instant != 0) begin
        if (instant <= seen + early && instant >= seen - late) begin
          lag = longint'(seen - instant);
          found = number;
          return 1'b1;
        end
        if (instant < seen - late)
          return 1'b0;
      end
      number--;
    end
    return 1'b0;
  endfunction

  // DATA PACKET CHECKS
  function automatic void data_packet(logic [9:0] words [], int line, int number, realtime opened);
    int group;
    int dbn;
    int phase;
    bit mpf;
    sample_t samples [4];
    logic [9:0] expected [];
    logic [31:0] instant;
    bit known;
    int step;
    longint lag;
    int reference;
    int expected_dbn;
    int next_line;
    logic [2:0] maps_used;

    data_packets++;
    decode_data_packet(words, group, dbn, phase, mpf, samples);
    encode_data_packet(group, dbn, phase, mpf, samples, expected);
    for (int i = 0; i < DATA_PACKET_WORDS; i++)
      if (words[i] != expected[i]) begin
        report_error($sformatf("%s line %0d: data packet word %0d is 0x%03h, expected 0x%03h", where(),
                               number, i, words[i], expected[i]));
        return;
      end

    if (!margam_tb.u_scoreboard.link_enabled[LINK] && !lenient())
      report_error($sformatf("%s line %0d: data packet while the link is disabled", where(), number));
    if (margam_tb.data_forbidden(opened))
      report_error($sformatf("%s line %0d: data packet while the media count is not valid", where(), number));
    if (switching_line(number))
      report_error($sformatf("%s line %0d: data packet on a switching line", where(), number));
    line_data[line % LINES][group - 1]++;
    if (line_data[line % LINES][group - 1] == 2)
      doubled_packets++;
    if (line_data[line % LINES][group - 1] > 2)
      report_error($sformatf("%s line %0d: more than two data packets of group %0d", where(), number, group));

    // block numbers count complete packets from 1
    expected_dbn = last_dbn[group - 1] == 0 ? 1 : (last_dbn[group - 1] == 255 ? 1 : last_dbn[group - 1] + 1);
    if (dbn != expected_dbn)
      report_error($sformatf("%s line %0d: group %0d DBN %0d, expected %0d", where(), number, group, dbn,
                             expected_dbn));
    last_dbn[group - 1] = dbn;

    // instant from the phase and the line the phase counts from
    reference = line - 1 - int'(mpf);
    known = find_instant(reference, phase, instant, lag);
    if (!known) begin
      unknown_instants++;
      if (!lenient())
        report_error($sformatf("%s line %0d: group %0d CLK %0d mpf %0d matches no instant", where(), number,
                               group, phase, mpf));
    end else begin
      if (!lag_seen || lag < lag_min)
        lag_min = lag;
      if (!lag_seen || lag > lag_max)
        lag_max = lag;
      lag_seen = 1'b1;
      if (fresh_only && int'(instant - fresh_from) < 0)
        report_error($sformatf("%s line %0d: group %0d instant %0d is older than the restart at count %0d",
                               where(), number, group, instant, fresh_from));
      step = int'(instant - last_instant[group - 1]);
      if (last_known[group - 1] && step <= 0 && !lenient())
        report_error($sformatf("%s line %0d: group %0d instant %0d after instant %0d", where(), number, group,
                               instant, last_instant[group - 1]));
      else if (last_known[group - 1] && step != 1 && !lenient() && !after_switching(number))
        report_error($sformatf("%s line %0d: group %0d skipped from instant %0d to %0d", where(), number, group,
                               last_instant[group - 1], instant));
      if (last_known[group - 1] && step > 1 && group == 1)
        skipped_instants += step - 1;
      if (group > 1 && !lenient() && (!last_known[group - 2] || int'(last_instant[group - 2] - instant) < 0))
        report_error($sformatf("%s line %0d: group %0d of instant %0d before group %0d", where(), number, group,
                               instant, group - 1));
      last_instant[group - 1] = instant;
      last_known[group - 1] = 1'b1;
    end

    // a set moves to the next line only when its own line could not take it
    if (mpf) begin
      resent_packets++;
      next_line = reference + 1;
      if (!lenient() && known_line(next_line) && !switching_line(line_number_of[next_line % LINES]) &&
          line_cuts[next_line % LINES] == 0 && line_free_c[next_line % LINES] >= 4 * DATA_PACKET_WORDS * 2 &&
          line_data[next_line % LINES][group - 1] < 2)
        report_error($sformatf("%s line %0d: group %0d instant %0d sent with mpf 1 though line %0d had room",
                               where(), number, group, instant, line_number_of[next_line % LINES]));
    end

    // While the channel map changes, a packet comes through the old or the new map, never both
    maps_used = '0;
    for (int channel = 0; channel < 4; channel++)
      maps_used[margam_tb.u_scoreboard.map_used(LINK, 4 * (group - 1) + channel, samples[channel])] = 1'b1;
    if (maps_used[1] && maps_used[2])
      report_error($sformatf("%s line %0d: group %0d instant %0d takes channels through the old and the new map",
                             where(), number, group, instant));
    if (group == 1 && known) begin
      first_group_instant[instant % 8] = instant;
      for (int pair = 0; pair < 2; pair++)
        first_group_pairs[instant % 8][pair] = sample_audio(samples[2 * pair])[23]
                                               ? int'(sample_audio(samples[2 * pair])[22:18]) : -1;
    end

    for (int channel = 0; channel < 4; channel++) begin
      if (sample_audio(samples[channel]) == '0 && sample_v(samples[channel]))
        silent_samples++;
      margam_tb.u_scoreboard.check(LINK, 4 * (group - 1) + channel, known, instant, samples[channel],
                                   $sformatf("line %0d", number), maps_used[2] && !maps_used[1]);
    end
  endfunction

  // CONTROL PACKET CHECKS
  function automatic void control_packet(logic [9:0] words [], int line, int number);
    int group;
    logic [9:0] expected [];

    control_packets++;
    group = control_group(words[3]);
    rate_checked[group - 1]++;
    if (words[7] != CONTROL_RATE)
      report_error($sformatf("%s line %0d: group %0d control packet RATE word is 0x%03h, expected 0x%03h",
                             where(), number, group, words[7], CONTROL_RATE));
    checksum_checked[group - 1]++;
    if (words[17] != CONTROL_CHECKSUM[group - 1])
      report_error($sformatf("%s line %0d: group %0d control packet checksum word is 0x%03h, expected 0x%03h",
                             where(), number, group, words[17], CONTROL_CHECKSUM[group - 1]));
    encode_control_packet(group, expected);
    for (int i = 0; i < CONTROL_PACKET_WORDS; i++)
      if (words[i] != expected[i]) begin
        report_error($sformatf("%s line %0d: control packet word %0d is 0x%03h, expected 0x%03h", where(),
                               number, i, words[i], expected[i]));
        return;
      end
    if (!(number == 9 || (interlaced && number == 571)))
      report_error($sformatf("%s line %0d: control packet off lines 9 and 571", where(), number));
    line_control[line % LINES][group - 1]++;
    if (line_control[line % LINES][group - 1] > 1)
      report_error($sformatf("%s line %0d: second control packet of group %0d", where(), number, group));
    for (int earlier = 0; earlier < group - 1; earlier++)
      if (line_control[line % LINES][earlier] == 0 && line_control_cuts[line % LINES] == 0 && !lenient())
        report_error($sformatf("%s line %0d: control packet of group %0d before group %0d", where(), number,
                               group, earlier + 1));
  endfunction

  // END OF LINE CHECKS
  // Called when the output reaches the EAV of a line, so the previous line's HANC is complete.
  function automatic void line_done(int line);
    int previous;
    realtime reference_time;
    logic [31:0] number;
    realtime instant;
    realtime late;

    previous = line - 1;
    if (!known_line(previous) || lenient() || !margam_tb.u_scoreboard.link_enabled[LINK])
      return;
    if (line_number_of[previous % LINES] == 9 || (interlaced && line_number_of[previous % LINES] == 571))
      for (int group = 0; group < 4; group++)
        if (line_control[previous % LINES][group] != 1 &&
            !(line_control[previous % LINES][group] == 0 && line_control_cuts[previous % LINES] > 0))
          report_error($sformatf("%s line %0d: %0d control packets of group %0d", where(),
                                 line_number_of[previous % LINES], line_control[previous % LINES][group],
                                 group + 1));

    // every instant that fell two lines back must have gone out by now
    if (!known_line(line - 2) || !line_trs[(line - 2) % LINES])
      return;
    reference_time = line_eav_time[(line - 2) % LINES];
    late = 13.0 * period_ns + 1.0;
    number = margam_tb.u_ptp.count;
    if (after_switching(line_number_of[previous % LINES]) ||
        (known_line(previous - 1) && after_switching(line_number_of[(previous - 1) % LINES])))
      return;
    for (int back = 0; back < 96; back++) begin
      instant = margam_tb.u_ptp.instant(number);
      if (instant != 0 && instant + late < reference_time) begin
        for (int group = 0; group < 4; group++)
          if (last_known[group] && int'(last_instant[group] - number) < 0)
            report_error($sformatf("%s line %0d: group %0d has sent up to instant %0d, instant %0d is overdue",
                                   where(), line_number_of[line % LINES], group + 1, last_instant[group], number));
        return;
      end
      number--;
    end
  endfunction

  // ONE STREAM WORD AT THE OUTPUT
  function automatic void stream_word(int stream, logic [9:0] seen, logic [9:0] sent, bit free, int line,
                                      int number);
    int count;
    if (!capturing[stream]) begin
      if (seen == sent) begin
        words_passed++;
        return;
      end
      if (free && seen == 10'h000) begin
        capturing[stream] = 1'b1;
        captured[stream][0] = seen;
        captured_count[stream] = 1;
        captured_total[stream] = 7;
        captured_line[stream] = line;
        captured_number[stream] = number;
        captured_time[stream] = $realtime;
        return;
      end
      words_changed++;
      report_error($sformatf("%s line %0d: %s word changed from 0x%03h to 0x%03h", where(), number,
                             stream == CHROMA ? "C" : "Y", sent, seen));
      return;
    end

    // The input wins over an open packet at a TRS or a flag
    if (!free) begin
      capturing[stream] = 1'b0;
      if (seen == sent) begin
        words_passed++;
        cut_packets++;
        if (stream == CHROMA)
          line_cuts[captured_line[stream] % LINES]++;
        else
          line_control_cuts[captured_line[stream] % LINES]++;
        return;
      end
      words_changed++;
      report_error($sformatf("%s line %0d: %s packet written over input word 0x%03h (0x%03h)", where(), number,
                             stream == CHROMA ? "C" : "Y", sent, seen));
      return;
    end

    count = captured_count[stream];
    captured[stream][count] = seen;
    count++;
    captured_count[stream] = count;
    if (count == 6) begin
      if (captured[stream][1] != 10'h3FF || captured[stream][2] != 10'h3FF ||
          (stream == CHROMA && (data_group(captured[stream][3]) == 0 || captured[stream][5] != 10'h218)) ||
          (stream == LUMA && (control_group(captured[stream][3]) == 0 || captured[stream][5] != 10'h10B))) begin
        report_error($sformatf("%s line %0d: %s stream inserted words %03h %03h %03h %03h %03h %03h are no audio packet",
                               where(), number, stream == CHROMA ? "C" : "Y", captured[stream][0],
                               captured[stream][1], captured[stream][2], captured[stream][3],
                               captured[stream][4], captured[stream][5]));
        capturing[stream] = 1'b0;
        return;
      end
      captured_total[stream] = stream == CHROMA ? DATA_PACKET_WORDS : CONTROL_PACKET_WORDS;
    end
    if (count >= 6 && count == captured_total[stream]) begin
      logic [9:0] words [];
      words = new[count];
      for (int i = 0; i < count; i++)
        words[i] = captured[stream][i];
      capturing[stream] = 1'b0;
      if (stream == CHROMA)
        data_packet(words, captured_line[stream], captured_number[stream], captured_time[stream]);
      else
        control_packet(words, captured_line[stream], captured_number[stream]);
    end
  endfunction

  // EVERY CYCLE
  always @(posedge clk) begin
    int now;
    int old;
    int line;

    now = int'(cycle % DEPTH);
    past_data[now] = in_data;
    past_valid[now] = in_valid;
    past_free[now][CHROMA] = in_free_c;
    past_free[now][LUMA] = in_free_y;
    past_eav[now] = in_eav;
    past_trs[now] = in_has_trs;
    past_line[now] = in_line_index;
    past_number[now] = in_line_number;

    // line record at the input
    if (in_valid && in_eav) begin
      line = in_line_index % LINES;
      line_index_of[line] = in_line_index;
      line_eav_time[line] = $realtime;
      line_cycles[line] = in_cycles_per_word;
      line_trs[line] = in_has_trs;
      line_number_of[line] = in_line_number;
      line_free_c[line] = 0;
      line_cuts[line] = 0;
      line_control_cuts[line] = 0;
      for (int group = 0; group < 4; group++) begin
        line_data[line][group] = 0;
        line_control[line][group] = 0;
      end
    end
    if (in_valid && in_free_c && known_line(in_line_index))
      line_free_c[in_line_index % LINES]++;

    if (!rst_n) begin
      if ((out_valid || out_data != '0) && !reset_output_seen && reset_acted) begin
        report_error($sformatf("%s: output valid %0d data 0x%05h during video reset", where(), out_valid,
                               out_data));
        reset_output_seen = 1'b1;
      end
      settle_until = cycle + FIRST_OUTPUT_EDGE + 1;   // earlier edges go to the release check
      reset_acted = 1'b1;
      capturing[CHROMA] = 1'b0;
      capturing[LUMA] = 1'b0;
      restart();
    end else if (cycle >= settle_until && cycle >= DEPTH) begin
      reset_output_seen = 1'b0;
      old = int'((cycle - VIDEO_LATENCY) % DEPTH);

      // latency from the first words after reset, which carry no insertions
      if (latency < 0 && out_valid) begin
        for (int delay = 1; delay < DEPTH; delay++) begin
          int back;
          back = int'((cycle - delay) % DEPTH);
          if (!past_valid[back] || past_data[back] != out_data)
            latency_candidates[delay] = 1'b0;
        end
        if ($countones(latency_candidates) == 1) begin
          for (int delay = 1; delay < DEPTH; delay++)
            if (latency_candidates[delay])
              latency = delay;
        end else if (latency_candidates == '0) begin
          latency = 0;
        end
      end

      if (out_valid != past_valid[old]) begin
        report_error($sformatf("%s: vout_valid %0d where vin_valid was %0d six cycles before", where(),
                               out_valid, past_valid[old]));
      end else if (out_valid) begin
        if (past_eav[old] && past_trs[old])
          line_done(past_line[old]);
        stream_word(CHROMA, out_data[19:10], past_data[old][19:10], past_free[old][CHROMA], past_line[old],
                    past_number[old]);
        stream_word(LUMA, out_data[9:0], past_data[old][9:0], past_free[old][LUMA], past_line[old],
                    past_number[old]);
      end
    end
    cycle++;
  end

  // RESET RELEASE
  // Edge 1 is the first edge that samples rst_n high. A release counts as checked only when the
  // input was valid at edges 2 and 3, because an output one edge early or late shows only then.
  always @(posedge clk) begin
    if (!rst_n) begin
      release_edge = 0;
      early_output_reported = 1'b0;
      release_exact = 1'b1;
    end else if (release_edge >= 0) begin
      release_edge++;
      if (release_edge == FIRST_TAKEN_EDGE - 1 || release_edge == FIRST_TAKEN_EDGE)
        release_exact = release_exact && in_valid;
      if (release_edge == FIRST_TAKEN_EDGE - 1)
        untaken_data = in_data;
      if (release_edge == FIRST_TAKEN_EDGE) begin
        first_data = in_data;
        first_valid = in_valid;
      end

      // The data path has no reset, so the untaken word shows one edge early with valid 0
      if (release_edge < FIRST_OUTPUT_EDGE - 1 && (out_valid || out_data != '0) && !early_output_reported) begin
        report_error($sformatf("%s: vout valid %0d data 0x%05h at edge %0d after the video reset release, %s",
                               where(), out_valid, out_data, release_edge,
                               $sformatf("expected 0 up to edge %0d", FIRST_OUTPUT_EDGE - 2)));
        early_output_reported = 1'b1;
      end
      if (release_edge == FIRST_OUTPUT_EDGE - 1 && (out_valid || out_data != untaken_data) && !early_output_reported) begin
        report_error($sformatf("%s: vout valid %0d data 0x%05h at edge %0d after the video reset release, %s",
                               where(), out_valid, out_data, release_edge,
                               $sformatf("expected valid 0 with the data of edge %0d (0x%05h)",
                                         FIRST_TAKEN_EDGE - 1, untaken_data)));
        early_output_reported = 1'b1;
      end

      if (release_edge == FIRST_OUTPUT_EDGE) begin
        if (out_valid != first_valid || out_data != first_data)
          report_error($sformatf("%s: vout valid %0d data 0x%05h at edge %0d after the video reset release, %s",
                                 where(), out_valid, out_data, release_edge,
                                 $sformatf("expected the word of edge %0d (valid %0d data 0x%05h)",
                                           FIRST_TAKEN_EDGE, first_valid, first_data)));
        if (release_exact)
          releases_checked++;
        release_edge = -1;
      end
    end
  end

endmodule
