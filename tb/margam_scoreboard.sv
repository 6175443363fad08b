`timescale 1ns / 1ps

module margam_scoreboard;

  import margam_tb_pkg::*;

  localparam int SLOTS = 1024;
  localparam int LINKS = 4;

  // SAMPLES THE FLOWS SENT
  // state: 0 never sent, 1 accepted for sure, 2 accepted or dropped
  logic [31:0] sent_timestamp [64][SLOTS];
  logic [31:0] sent_subframe [64][SLOTS];
  logic [31:0] sent_count [64][SLOTS];
  realtime sent_time [64][SLOTS];
  byte sent_state [64][SLOTS];
  byte sent_flow [64][SLOTS];
  bit sent_watched [64][SLOTS];
  bit sent_disowned [64][SLOTS];    // written, then taken over by a flow whose newest is older
  margam_frame watched_frame = null;
  int watched_played = 0;

  // LINK CONFIGURATION AS WRITTEN
  bit link_enabled [LINKS];
  bit link_cs_payload [LINKS];
  int link_offset [LINKS];
  int link_map [LINKS][8];
  int link_map_other [LINKS][8];    // a map just replaced, which a set fetched before may still use
  bit map_changing [LINKS];
  bit link_cs [LINKS][192];
  time lenient_until [LINKS];
  bit strict [LINKS];
  time uncertain_until = 0;         // frames ending before this may have been lost to a reset
  int staging_depth = 1;            // from CAPS

  // WINDOW_DROPPED as the write window predicts it
  int window_least = 0;
  int window_most = 0;

  // RESULTS
  bit channel_seen [LINKS][16];
  bit flow_seen [8];
  int exact [LINKS];
  int silent [LINKS];
  int disowned_silent [LINKS];

  initial begin
    for (int channel = 0; channel < 64; channel++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        sent_timestamp[channel][slot] = '0;
        sent_subframe[channel][slot] = '0;
        sent_count[channel][slot] = '0;
        sent_time[channel][slot] = 0;
        sent_state[channel][slot] = 0;
        sent_watched[channel][slot] = 1'b0;
        sent_disowned[channel][slot] = 1'b0;
        sent_flow[channel][slot] = 0;
      end
    for (int link = 0; link < LINKS; link++) begin
      link_enabled[link] = 1'b0;
      link_cs_payload[link] = 1'b0;
      link_offset[link] = 0;
      for (int pair = 0; pair < 8; pair++) begin
        link_map[link][pair] = 0;
        link_map_other[link][pair] = 0;
      end
      map_changing[link] = 1'b0;
      for (int bit_index = 0; bit_index < 192; bit_index++)
        link_cs[link][bit_index] = 1'b0;
      lenient_until[link] = 0;
      strict[link] = 1'b0;
      exact[link] = 0;
      silent[link] = 0;
      disowned_silent[link] = 0;
      for (int channel = 0; channel < 16; channel++)
        channel_seen[link][channel] = 1'b0;
    end
    for (int flow = 0; flow < 8; flow++)
      flow_seen[flow] = 1'b0;
  end

  function automatic void relax(int link, time deadline);
    if (deadline > lenient_until[link])
      lenient_until[link] = deadline;
  endfunction

  function automatic void relax_all(time deadline);
    for (int link = 0; link < LINKS; link++)
      relax(link, deadline);
  endfunction

  function automatic bit lenient(int link);
    return !strict[link] || $time < lenient_until[link];
  endfunction

  // WRITE WINDOW
  // A change of enable or offset reaches the unpacker through the configuration bridge, and a
  // video reset leaves no link enabled there until the configuration is sent again. For a while
  // after either, any offset between the old and the new largest one may set the window.
  int window_other_least = 0;
  int window_other_most = 0;
  time window_change_until = 0;

  function automatic int window_offset();
    int largest;
    largest = 0;
    for (int link = 0; link < LINKS; link++)
      if (link_enabled[link] && link_offset[link] > largest)
        largest = link_offset[link];
    return largest;
  endfunction

  function automatic void window_unsure(int other, time settle);
    int now;
    now = window_offset();
    if ($time >= window_change_until) begin
      window_other_least = now;
      window_other_most = now;
    end
    if (other < window_other_least)
      window_other_least = other;
    if (other > window_other_most)
      window_other_most = other;
    if ($time + settle > window_change_until)
      window_change_until = $time + settle;
  endfunction

  function automatic void set_link(int link, bit enable, int offset);
    int previous;
    previous = window_offset();
    link_enabled[link] = enable;
    link_offset[link] = offset;
    window_unsure(previous, 2us);
  endfunction

  function automatic void window_range(output int least, output int most);
    least = window_offset();
    most = least;
    if ($time < window_change_until) begin
      if (window_other_least < least)
        least = window_other_least;
      if (window_other_most > most)
        most = window_other_most;
    end
  endfunction

  function automatic bit in_window_of(logic [31:0] timestamp, logic [31:0] count, int offset);
    return (timestamp - (count - 32'(offset) - 32'd4)) < 32'd64;
  endfunction

  // RECORD A FRAME AT ITS LAST BEAT
  // The unpacker judges the window on the video-side count, which trails the port by a few
  // cycles and may tick while the packet waits in the FIFO. Either count is allowed there.
  function automatic void frame_done(margam_frame frame, logic [31:0] count_now);
    int stride;
    int buffer;
    int at;
    int outcome;
    int slot;
    logic [31:0] timestamp;
    logic [31:0] bytes;
    logic [31:0] earliest;
    logic [31:0] latest;
    realtime since;
    int offset_least;
    int offset_most;
    bit kept;
    bit lost;
    bit unknown_count;

    if (frame.flow < 0 || frame.outcome == 0)
      return;
    outcome = (frame.outcome == 1 && $time < uncertain_until) ? 2 : frame.outcome;
    unknown_count = margam_tb.media_invalid;
    since = $realtime - margam_tb.u_ptp.instant(count_now);
    earliest = (margam_tb.u_ptp.instant(count_now) == 0 || since < 200.0) ? count_now - 32'd1 : count_now;
    latest = (margam_tb.u_ptp.instant(count_now) == 0 || since > 15000.0) ? count_now + 32'd1 : count_now;
    stride = bytes_per_sample(frame.format);
    window_range(offset_least, offset_most);
    for (int sample = 0; sample < frame.samples; sample++) begin
      timestamp = frame.timestamp + 32'(sample);
      kept = 1'b1;
      lost = 1'b1;
      for (logic [31:0] count = earliest; count != latest + 32'd1; count++) begin
        if (in_window_of(timestamp, count, offset_least) || in_window_of(timestamp, count, offset_most))
          lost = 1'b0;
        if (!in_window_of(timestamp, count, offset_least) || !in_window_of(timestamp, count, offset_most))
          kept = 1'b0;
      end
      if (!kept && $time < uncertain_until)
        lost = 1'b0;

      // Without a valid media count the unpacker has no window, so it may hold or drop anything
      if (unknown_count) begin
        kept = 1'b0;
        lost = 1'b0;
      end
      for (int channel = 0; channel < frame.channels; channel++) begin
        buffer = frame.base + channel;
        if (!kept) begin
          if (lost && outcome == 1)
            window_least++;
          window_most++;
        end
        if (lost)
          continue;
        at = frame.payload_offset + (sample * frame.channels + channel) * stride;
        bytes = '0;
        for (int i = 0; i < stride; i++)
          bytes[31 - 8 * i -: 8] = frame.data[at + i];
        slot = int'(timestamp % SLOTS);
        sent_timestamp[buffer][slot] = timestamp;
        sent_subframe[buffer][slot] = payload_subframe(frame.format, bytes, timestamp);
        sent_count[buffer][slot] = count_now;
        sent_time[buffer][slot] = $realtime;
        sent_state[buffer][slot] = byte'(kept ? outcome : 2);
        sent_flow[buffer][slot] = byte'(frame.flow);
        sent_watched[buffer][slot] = frame == watched_frame;
        sent_disowned[buffer][slot] = 1'b0;
      end
    end
  endfunction

  // Mark every recorded sample as uncertain, after an event that may have lost any of them
  function automatic void forget_all();
    for (int channel = 0; channel < 64; channel++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (sent_state[channel][slot] == 1)
          sent_state[channel][slot] = 2;
  endfunction

  // Samples written before a reset or a media step are never played after it
  function automatic void erase_before(realtime moment);
    for (int channel = 0; channel < 64; channel++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (sent_state[channel][slot] != 0 && sent_time[channel][slot] < moment)
          sent_state[channel][slot] = 0;
  endfunction

  // A flow that writes a channel becomes its owner, so samples of the previous owner newer than the
  // new owner's newest timestamp fail the freshness test and play as silence.
  function automatic void disown(int first_channel, int channels, logic [31:0] newest);
    logic [31:0] distance;
    for (int channel = first_channel; channel < first_channel + channels; channel++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        distance = sent_timestamp[channel][slot] - newest;
        if (sent_state[channel][slot] != 0 && int'(distance) > 0 && int'(distance) < 64) begin
          sent_state[channel][slot] = 0;
          sent_disowned[channel][slot] = 1'b1;
        end
      end
  endfunction

  function automatic int buffer_channel(int link, int channel, bit other = 1'b0);
    return 2 * (other ? link_map_other[link][channel / 2] : link_map[link][channel / 2]) + channel % 2;
  endfunction

  // Which map a sample came through while the map changes: 0 unknown, 1 the new map, 2 the old one.
  // The audio names its buffer channel.
  function automatic int map_used(int link, int channel, sample_t seen);
    logic [23:0] audio;
    audio = sample_audio(seen);
    if (!map_changing[link] || !audio[23] || buffer_channel(link, channel) == buffer_channel(link, channel, 1'b1))
      return 0;
    if (int'(audio[22:17]) == buffer_channel(link, channel))
      return 1;
    if (int'(audio[22:17]) == buffer_channel(link, channel, 1'b1))
      return 2;
    return 0;
  endfunction

  // CHECK ONE EMBEDDED SAMPLE
  // known is 0 when the sink could not tell the sample's instant.
  function automatic void check(int link, int channel, bit known, logic [31:0] instant, sample_t seen,
                                string where, bit old_map = 1'b0);
    int buffer;
    logic [31:0] timestamp;
    int slot;
    bit block_start;
    bit first_subframe;
    bit recorded;
    bit sure;
    logic [31:0] subframe;
    sample_t expected;
    sample_t silence;
    logic [31:0] ahead;
    bit emptied;

    buffer = buffer_channel(link, channel, old_map);

    if (!known) begin
      if (!(sample_audio(seen) == '0 && sample_v(seen)) && sample_audio(seen)[22:17] != 6'(buffer))
        report_error($sformatf("%s link %0d channel %0d: audio 0x%06h is not from buffer channel %0d",
                               where, link, channel, sample_audio(seen), buffer));
      return;
    end

    timestamp = instant - 32'(link_offset[link]);
    slot = int'(timestamp % SLOTS);
    block_start = (timestamp % 192) == 0;
    first_subframe = (channel % 2) == 0;
    silence = make_sample('0, 1'b1, 1'b0, link_cs[link][timestamp % 192], first_subframe && block_start);
    recorded = sent_state[buffer][slot] != 0 && sent_timestamp[buffer][slot] == timestamp;
    if (!recorded) begin
      if (seen != silence)
        report_error($sformatf("%s link %0d channel %0d instant %0d timestamp %0d: expected silence, got audio 0x%06h V%0d U%0d C%0d Z%0d (silence C%0d Z%0d)",
                               where, link, channel, instant, timestamp, sample_audio(seen), sample_v(seen),
                               sample_u(seen), sample_c(seen), sample_z(seen), sample_c(silence),
                               sample_z(silence)));
      else begin
        silent[link]++;
        if (sent_disowned[buffer][slot] && sent_timestamp[buffer][slot] == timestamp && channel % 2 == 1)
          disowned_silent[link]++;
      end
      return;
    end

    // The builder reads no earlier than the tick of the instant less the staging depth, and the
    // sample plays if its frame ended five periods before that. A set fetched again once the
    // port has passed the tick that empties its slot may be silent.
    subframe = sent_subframe[buffer][slot];
    ahead = instant - sent_count[buffer][slot];
    emptied = int'(margam_tb.u_ptp.count - (timestamp + 32'(window_offset()) + 32'd5)) >= 0;
    sure = sent_state[buffer][slot] == 1 && int'(ahead) >= staging_depth + 6 && !lenient(link) && !emptied;
    expected = make_sample(subframe[31:8], subframe[0], subframe[1],
                           link_cs_payload[link] ? subframe[2] : link_cs[link][timestamp % 192],
                           first_subframe && (link_cs_payload[link] ? subframe[3] : block_start));
    if (seen == expected) begin
      exact[link]++;
      if (sent_watched[buffer][slot])
        watched_played++;
      channel_seen[link][channel] = 1'b1;
      flow_seen[sent_flow[buffer][slot]] = 1'b1;
    end else if (seen == silence && !sure) begin
      silent[link]++;
    end else begin
      report_error($sformatf("%s link %0d channel %0d instant %0d timestamp %0d (sent %0d instants ahead): got audio 0x%06h V%0d U%0d C%0d Z%0d, expected audio 0x%06h V%0d U%0d C%0d Z%0d",
                             where, link, channel, instant, timestamp, int'(ahead), sample_audio(seen), sample_v(seen),
                             sample_u(seen), sample_c(seen), sample_z(seen), sample_audio(expected),
                             sample_v(expected), sample_u(expected), sample_c(expected),
                             sample_z(expected)));
    end
  endfunction

  function automatic int channels_seen();
    int total;
    total = 0;
    for (int link = 0; link < LINKS; link++)
      for (int channel = 0; channel < 16; channel++)
        total += channel_seen[link][channel];
    return total;
  endfunction

  function automatic int flows_seen();
    int total;
    total = 0;
    for (int flow = 0; flow < 8; flow++)
      total += flow_seen[flow];
    return total;
  endfunction

endmodule
