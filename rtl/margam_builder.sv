// Per-link audio builder: due samples, staging and packet offers to the inserter.
module margam_builder (
  input  logic         clk,
  input  logic         ungated_clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         cs_from_payload,
  input  logic [5:0]   offset,
  input  logic [39:0]  map,
  input  logic [191:0] channel_status,
  input  logic [31:0]  media_count,
  input  logic         media_tick,
  input  logic         media_step,
  input  logic         media_valid,
  output logic         read_request,
  output logic [4:0]   read_pair,
  output logic [31:0]  read_timestamp,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [63:0]  read_data,
  input  logic [1:0]   read_ok,
  input  logic         line_eav,
  input  logic [10:0]  line_number,
  input  logic         line_locked,
  input  logic         line_interlaced,
  input  logic         word_step,
  input  logic         c_open,
  input  logic         c_cut,
  input  logic         c_done,
  input  logic         y_open,
  input  logic         y_cut,
  input  logic         y_done,
  output logic         c_offer,
  output logic [4:0]   c_length,
  output logic [9:0]   c_word,
  output logic         y_offer,
  output logic [4:0]   y_length,
  output logic [9:0]   y_word,
  output logic         busy,
  output logic         silence,
  output logic         missed,
  output logic         sent
);

  localparam int DEPTH = margam_pkg::STAGING_DEPTH;
  localparam int QUEUE = 6;     // due instants kept, staged or not (three 1080i50 lines at 1.5G)
  localparam int QW = $clog2(QUEUE);
  localparam int SW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int NW = $clog2(QUEUE + 1);
  localparam int GROUPS = margam_pkg::GROUPS;
  localparam logic [4:0] DATA_WORDS = 5'd31;
  localparam logic [4:0] CONTROL_WORDS = 5'd18;
  localparam logic [1:0] WAITING = 2'd0;        // instant latched, its EAV not yet seen
  localparam logic [1:0] FIRST_LINE = 2'd1;
  localparam logic [1:0] SECOND_LINE = 2'd2;    // sent with mpf set
  localparam logic [1:0] EXPIRED = 2'd3;

  assign c_length = DATA_WORDS;
  assign y_length = CONTROL_WORDS;

  function automatic logic [QW-1:0] ring_add(input logic [QW-1:0] base, input int distance);
    int sum;
    sum = int'(base) + distance;
    if (sum >= QUEUE) begin
      sum = sum - QUEUE;
    end
    ring_add = QW'(sum);
  endfunction

  function automatic logic [SW-1:0] slot_add(input logic [SW-1:0] base, input int distance);
    int sum;
    sum = int'(base) + distance;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    slot_add = SW'(sum);
  endfunction

  // CONFIGURATION SAMPLING
  logic       c_streaming;
  logic       y_streaming;
  logic       between_packets;
  logic       enable_sampled;
  logic [5:0] offset_sampled;

  assign between_packets = !c_streaming && !y_streaming && !c_open && !y_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_sampled <= 1'b0;
      offset_sampled <= 6'd0;
    end else if (between_packets) begin
      enable_sampled <= enable;
      offset_sampled <= offset;
    end
  end

  // RESTART
  logic enable_before;
  logic [5:0] offset_before;
  logic locked_before;
  logic media_valid_before;
  logic queue_overflow;
  logic restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
      offset_before <= 6'd0;
      locked_before <= 1'b0;
      media_valid_before <= 1'b0;
    end else begin
      enable_before <= enable_sampled;
      offset_before <= offset_sampled;
      locked_before <= line_locked;
      media_valid_before <= media_valid;
    end
  end

  assign restart = !enable_sampled
                || !enable_before
                || offset_sampled != offset_before
                || !media_valid
                || media_step
                || (line_locked && !locked_before)
                || (media_valid && !media_valid_before)
                || queue_overflow;

  // LINE TIMING
  // The inserter reports the EAV at its LN1 word (index 5), so ticks seen in
  // the five words before that already belong to the new line. They are
  // recognised by a count at or past the previous line length.
  // The counters run on the ungated clock, so that the first tick after the
  // gate opens again is measured against the line it falls in.
  logic [12:0] word_count;         // valid words since the EAV 3FF
  logic [12:0] line_length;
  logic        line_length_valid;
  logic        tick;
  logic        tick_after_eav;
  logic [12:0] tick_phase;
  logic        data_line;

  // An instant whose tick meets an input that has lost its lock, or one that has sent no word
  // for three cycles (a stop: words come every cycle at 3G and every other at 1.5G), has no line
  // to place it. It is queued as expired, so that the timestamps stay consecutive and it counts
  // once in missed, and every set still due expires with it, so that nothing waits for a line
  // across a stop and the queue drains while the input sends nothing. A stop is judged whatever
  // the lock, from the video reset on. Before the first lock after the reset, an input whose
  // word count has saturated (8,191 valid words with no EAV, longer than any line) has no TRS;
  // an input that is still locking queues its instants, and the restart at lock discards them.
  logic [1:0] idle_cycles;         // cycles since the last valid word, up to 3
  logic       lock_seen;
  logic       tick_dropped;

  always_ff @(posedge ungated_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 2'd0;
      lock_seen <= 1'b0;
    end else begin
      if (word_step) begin
        idle_cycles <= 2'd0;
      end else if (idle_cycles != 2'd3) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
      if (line_locked) begin
        lock_seen <= 1'b1;
      end
    end
  end

  assign tick = media_tick && media_valid && enable_sampled;
  assign tick_dropped = tick && (idle_cycles == 2'd3
                               || (!line_locked && (lock_seen || word_count == 13'h1FFF)));
  assign tick_after_eav = line_length_valid && !line_eav && word_count >= line_length;
  assign tick_phase = (line_eav || tick_after_eav) ? word_count - line_length : word_count;

  always_ff @(posedge ungated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 13'd0;
      line_length <= 13'd0;
      line_length_valid <= 1'b0;
      data_line <= 1'b0;
    end else if (line_eav) begin
      word_count <= 13'd6;
      line_length <= word_count - 13'd5;
      line_length_valid <= line_locked;
      data_line <= !(line_number == 11'd8 || (line_interlaced && line_number == 11'd570));
    end else if (word_step && word_count != 13'h1FFF) begin
      word_count <= word_count + 13'd1;
    end
  end

  // DUE QUEUE
  // Entries are consecutive timestamps from the head on. The first DEPTH
  // entries own the staging slots from slot_head on, and slots are filled in
  // ring order, so the fetch side only needs the next timestamp to read.
  // Once every slot is staged, the entry after them is fetched into the head's
  // slot, group by group as the head's packets complete, so that the next set
  // is ready when the head's last packet ends.
  logic [QW-1:0] head;
  logic [NW-1:0] ticked;
  logic [SW-1:0] slot_head;
  logic [12:0]   entry_phase [QUEUE];
  logic [1:0]    entry_state [QUEUE];
  logic          entry_used [QUEUE];
  logic          entry_after [QUEUE];
  logic [3:0]    entry_taken [QUEUE];
  logic [3:0]    entry_done [QUEUE];
  logic [3:0]    group_ready [DEPTH];    // group staged for the slot's own entry
  logic [NW-1:0] staged_sets;            // sets fully fetched from the head on

  // In-flight data packet.
  logic          current_valid;
  logic [QW-1:0] current_entry;
  logic [SW-1:0] current_slot;
  logic [1:0]    current_group;
  logic [12:0]   current_phase;
  logic          current_mpf;

  // Fetch engine.
  logic          fetch_active;
  logic          fetch_prepare;
  logic [SW-1:0] fill_slot;
  logic [31:0]   fill_timestamp;
  logic [15:0]   fill_high_next;     // fill_timestamp[31:16] + 1
  logic [7:0]    fill_position;      // fill_timestamp mod 192
  logic          fetch_done;

  // Head retirement.
  logic head_ticked;
  logic head_complete;
  logic head_expired;
  logic retire;
  logic skip;
  logic block_ready;

  assign head_ticked = ticked != '0;
  assign head_complete = entry_done[head] == 4'hF;
  assign head_expired = entry_state[head] == EXPIRED
                     && !(current_valid && (c_streaming || c_open) && current_entry == head)
                     && !(fetch_active && staged_sets == '0);
  assign retire = head_ticked && block_ready && (head_complete || head_expired);
  assign skip = retire && staged_sets == '0;
  assign queue_overflow = tick && ticked == NW'(QUEUE) && !retire;

  // Block position: (timestamp >> 6) mod 3 is found two bits per cycle
  // after a restart, because base 4 digits add up modulo 3.
  logic [25:0] block_digits;
  logic [3:0]  block_steps;
  logic [1:0]  block_residue;
  logic [2:0]  residue_sum;

  assign residue_sum = {1'b0, block_residue} + {1'b0, block_digits[25:24]};

  // Restart timestamp, media_count - offset + 1
  // The sum is taken in two registered halves and loaded two cycles after the
  // restart ends, so no 32-bit carry chain sits in one cycle. Nothing reads
  // fill_timestamp before block_ready.
  logic [17:0] restart_low;          // low half, bit 17 borrow, bit 16 carry
  logic [15:0] restart_count_high;
  logic [31:0] restart_timestamp;

  always_ff @(posedge clk) begin
    restart_low <= {2'b00, media_count[15:0]} + 18'd1 - {12'd0, offset_sampled};
    restart_count_high <= media_count[31:16];
    restart_timestamp[15:0] <= restart_low[15:0];
    restart_timestamp[31:16] <= restart_count_high + (restart_low[17] ? 16'hFFFF : {15'd0, restart_low[16]});
  end

  // Fill timestamp
  // The upper half steps to a copy kept one ahead, so an increment carries
  // through 16 bits only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
      fill_timestamp <= 32'd0;
      fill_high_next <= 16'd1;
      fill_position <= 8'd0;
      block_ready <= 1'b0;
      block_digits <= 26'd0;
      block_steps <= 4'd0;
      block_residue <= 2'd0;
    end else if (restart) begin
      fill_slot <= slot_head;
      block_ready <= 1'b0;
      block_steps <= 4'd15;
    end else if (!block_ready) begin
      block_steps <= block_steps - 4'd1;
      if (block_steps == 4'd14) begin
        fill_timestamp <= restart_timestamp;
        fill_high_next <= restart_timestamp[31:16] + 16'd1;
        block_digits <= restart_timestamp[31:6];
        block_residue <= 2'd0;
      end else begin
        block_digits <= {block_digits[23:0], 2'b00};
        block_residue <= (residue_sum >= 3'd3) ? 2'(residue_sum - 3'd3) : residue_sum[1:0];
      end
      if (block_steps == 4'd0) begin
        fill_position <= {block_residue, fill_timestamp[5:0]};
        block_ready <= 1'b1;
      end
    end else if (fetch_done || skip) begin
      fill_slot <= slot_add(fill_slot, 1);
      fill_timestamp[15:0] <= fill_timestamp[15:0] + 16'd1;
      if (fill_timestamp[15:0] == 16'hFFFF) begin
        fill_timestamp[31:16] <= fill_high_next;
        fill_high_next <= fill_high_next + 16'd1;
      end
      // The block restarts where the timestamp wraps, as 2^32 is no multiple of 192
      if (fill_position == 8'd191 || (fill_timestamp[15:0] == 16'hFFFF && fill_high_next == 16'd0)) begin
        fill_position <= 8'd0;
      end else begin
        fill_position <= fill_position + 8'd1;
      end
    end
  end

  // OFFER SELECTION
  // Data packets go in order: every group of the oldest unfinished sample,
  // groups 1 to 4, then the next sample. At most two packets per group and line.
  logic [1:0]    group_count [GROUPS];
  logic          candidate_valid;
  logic [QW-1:0] candidate_entry;
  logic [SW-1:0] candidate_slot;
  logic [1:0]    candidate_group;

  always_comb begin
    logic          searching;
    logic [QW-1:0] entry;
    logic [SW-1:0] slot;
    logic [1:0]    group;
    logic          found;
    candidate_valid = 1'b0;
    candidate_entry = head;
    candidate_slot = slot_head;
    candidate_group = 2'd0;
    searching = 1'b1;
    found = 1'b0;
    group = 2'd0;
    for (int i = 0; i <= DEPTH; i++) begin
      entry = ring_add(head, i);
      slot = slot_add(slot_head, i);
      if (searching && i < int'(ticked) && entry_taken[entry] != 4'hF) begin
        searching = 1'b0;
        found = 1'b0;
        group = 2'd0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
          if (!entry_taken[entry][g]) begin
            group = 2'(g);
            found = 1'b1;
          end
        end
        if (found
            && (entry_state[entry] == FIRST_LINE || entry_state[entry] == SECOND_LINE)
            && group_ready[slot][group]
            && (i < DEPTH || entry_done[head][group])
            && group_count[group] != 2'd2) begin
          candidate_valid = 1'b1;
          candidate_entry = entry;
          candidate_slot = slot;
          candidate_group = group;
        end
      end
    end
  end

  // The offer registers change every cycle. An open always refers to the
  // offer of the cycle before, which is kept in the previous-offer copy.
  // An offer that stands in a restart cycle can still open, and its packet
  // goes out as staged, but its entry is gone, so the copy drops it.
  logic          offer_valid;
  logic [QW-1:0] offer_entry;
  logic [SW-1:0] offer_slot;
  logic [1:0]    offer_group;
  logic          previous_valid;
  logic [QW-1:0] previous_entry;
  logic [SW-1:0] previous_slot;
  logic [1:0]    previous_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_entry <= '0;
      offer_slot <= '0;
      offer_group <= 2'd0;
      previous_valid <= 1'b0;
      previous_entry <= '0;
      previous_slot <= '0;
      previous_group <= 2'd0;
    end else begin
      offer_valid <= candidate_valid && enable_sampled && line_locked && data_line && !restart;
      offer_entry <= candidate_entry;
      offer_slot <= candidate_slot;
      offer_group <= candidate_group;
      previous_valid <= offer_valid && !restart;
      previous_entry <= offer_entry;
      previous_slot <= offer_slot;
      previous_group <= offer_group;
    end
  end

  assign c_offer = offer_valid;

  // QUEUE UPDATE
  logic [QW-1:0] tail;
  logic          opened;

  assign tail = ring_add(head, int'(ticked));
  assign opened = c_open && previous_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      ticked <= '0;
      slot_head <= '0;
      for (int q = 0; q < QUEUE; q++) begin
        entry_phase[q] <= 13'd0;
        entry_state[q] <= WAITING;
        entry_used[q] <= 1'b0;
        entry_after[q] <= 1'b0;
        entry_taken[q] <= 4'd0;
        entry_done[q] <= 4'd0;
      end
    end else if (restart) begin
      ticked <= '0;
      for (int q = 0; q < QUEUE; q++) begin
        entry_used[q] <= 1'b0;
      end
    end else begin
      // EAV: age every latched instant by one line
      if (line_eav) begin
        for (int q = 0; q < QUEUE; q++) begin
          if (entry_used[q]) begin
            case (entry_state[q])
              WAITING: begin
                if (entry_after[q]) begin
                  entry_after[q] <= 1'b0;
                end else begin
                  entry_state[q] <= FIRST_LINE;
                end
              end
              FIRST_LINE: entry_state[q] <= SECOND_LINE;
              default: entry_state[q] <= EXPIRED;
            endcase
          end
        end
      end

      // Packet progress
      if (opened) begin
        entry_taken[previous_entry][previous_group] <= 1'b1;
      end
      if (c_cut && current_valid) begin
        entry_taken[current_entry][current_group] <= 1'b0;
      end
      if (c_done && current_valid) begin
        entry_done[current_entry][current_group] <= 1'b1;
      end

      // Retire the head
      if (retire) begin
        entry_used[head] <= 1'b0;
        head <= ring_add(head, 1);
        slot_head <= slot_add(slot_head, 1);
      end

      // An instant without a line expires every set still due
      if (tick_dropped) begin
        for (int q = 0; q < QUEUE; q++) begin
          entry_state[q] <= EXPIRED;
        end
      end

      // New instant at the tail
      if (tick) begin
        entry_phase[tail] <= tick_phase;
        entry_state[tail] <= tick_dropped ? EXPIRED : WAITING;
        entry_used[tail] <= 1'b1;
        entry_after[tail] <= tick_after_eav;
        entry_taken[tail] <= 4'd0;
        entry_done[tail] <= 4'd0;
      end

      if (tick && !retire) begin
        ticked <= ticked + NW'(1);
      end else if (retire && !tick) begin
        ticked <= ticked - NW'(1);
      end
    end
  end

  // MISSED AND SENT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed <= 1'b0;
      sent <= 1'b0;
    end else begin
      missed <= (!restart && retire && !head_complete) || queue_overflow;
      sent <= c_done && c_streaming;
    end
  end

  // CURRENT DATA PACKET
  logic [7:0] block_number [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_streaming <= 1'b0;
      current_valid <= 1'b0;
      current_entry <= '0;
      current_slot <= '0;
      current_group <= 2'd0;
      current_phase <= 13'd0;
      current_mpf <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        block_number[g] <= 8'd1;
        group_count[g] <= 2'd0;
      end
    end else begin
      if (c_open) begin
        c_streaming <= 1'b1;
        current_valid <= previous_valid && !restart;
        current_entry <= previous_entry;
        current_slot <= previous_slot;
        current_group <= previous_group;
        current_phase <= entry_phase[previous_entry];
        current_mpf <= entry_state[previous_entry] == SECOND_LINE;
      end else if (c_cut || c_done) begin
        c_streaming <= 1'b0;
        current_valid <= 1'b0;
      end else if (restart) begin
        current_valid <= 1'b0;
      end

      // A cut packet is discarded by receivers, so its retry keeps the DBN.
      if (enable_sampled && !enable_before) begin
        for (int g = 0; g < GROUPS; g++) begin
          block_number[g] <= 8'd1;
        end
      end else if (c_done && c_streaming) begin
        block_number[current_group] <= (block_number[current_group] == 8'd255) ? 8'd1 : block_number[current_group] + 8'd1;
      end

      if (line_eav) begin
        for (int g = 0; g < GROUPS; g++) begin
          group_count[g] <= 2'd0;
        end
      end else if (opened) begin
        group_count[previous_group] <= group_count[previous_group] + 2'd1;
      end
    end
  end

  // STAGING
  // Channel record: [29] played as silence, [28] Z, [27] P, [26] C, [25] U, [24] V, [23:0] audio.
  logic [29:0] staged [DEPTH][GROUPS][4];
  logic [115:0] current_channels;
  logic [3:0]   current_silent;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      current_channels[29*c +: 29] = staged[current_slot][current_group][c][28:0];
      current_silent[c] = staged[current_slot][current_group][c][29];
    end
  end

  margam_builder_data u_data (
    .clk          (clk),
    .rst_n        (rst_n),
    .prime        (c_cut || !c_streaming && !c_open),
    .step         (word_step && (c_streaming || c_open) && !c_cut),
    .group        (c_open ? previous_group : current_group),
    .block_number (block_number[current_group]),
    .phase        (current_phase),
    .mpf          (current_mpf),
    .channels     (current_channels),
    .word         (c_word)
  );

  // FETCH
  // One sample set at a time: eight pair reads in link pair order. The bank
  // returns them in order, so a second counter follows the returns.
  logic [2:0]  issue_pair;
  logic        issue_finished;
  logic [2:0]  return_pair;
  logic        fetch_c;
  logic        fetch_z;
  logic        fetch_from_payload;
  logic [39:0] fetch_map;
  logic        issued;             // read granted in the cycle before
  logic [3:0]  outstanding;
  logic [3:0]  discard;
  logic        fetch_start;
  logic        fetch_room;
  logic        group_free;
  logic        accept;

  // A set is fetched into a free slot, or into the head's slot once the head has ticked.
  // Each pair read then waits until its group of the slot is free. A restart frees every group
  // at once, so a read also waits while a packet still streams from its slot and group.
  assign fetch_room = (staged_sets < NW'(DEPTH)) || (staged_sets == NW'(DEPTH) && head_ticked);
  assign group_free = !group_ready[fill_slot][issue_pair[2:1]]
                   && !(c_streaming && current_slot == fill_slot && current_group == issue_pair[2:1]);
  assign fetch_start = fetch_room
                    && !fetch_active
                    && block_ready
                    && discard == 4'd0
                    && !retire
                    && !restart;
  assign read_request = fetch_active && !fetch_prepare && !issue_finished && group_free && !restart;
  assign read_pair = fetch_map[5*issue_pair +: 5];
  assign read_timestamp = fill_timestamp;
  assign accept = read_valid && discard == 4'd0;
  assign fetch_done = accept && fetch_active && return_pair == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_prepare <= 1'b0;
      issue_pair <= 3'd0;
      issue_finished <= 1'b0;
      return_pair <= 3'd0;
      fetch_c <= 1'b0;
      fetch_z <= 1'b0;
      fetch_from_payload <= 1'b0;
      fetch_map <= '0;
      issued <= 1'b0;
      outstanding <= 4'd0;
      discard <= 4'd0;
    end else begin
      // The grant settles late in the cycle, so a read is counted one cycle after its grant
      // and the counters see only registered inputs. No request is made while restart is high.
      issued <= read_request && read_grant;
      outstanding <= outstanding + 4'(issued) - 4'(read_valid);

      if (restart) begin
        fetch_active <= 1'b0;
        discard <= outstanding + 4'(issued) - 4'(read_valid);
      end else if (read_valid && discard != 4'd0) begin
        discard <= discard - 4'd1;
      end

      if (restart) begin
        fetch_prepare <= 1'b0;
      end else if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_prepare <= 1'b1;
        issue_pair <= 3'd0;
        issue_finished <= 1'b0;
        return_pair <= 3'd0;
        fetch_from_payload <= cs_from_payload;
        fetch_map <= map;
      end else begin
        if (fetch_prepare) begin
          fetch_prepare <= 1'b0;
          fetch_c <= channel_status[fill_position];
          fetch_z <= fill_position == 8'd0;
        end
        if (read_request && read_grant) begin
          issue_pair <= issue_pair + 3'd1;
          issue_finished <= issue_pair == 3'd7;
        end
        if (accept && fetch_active) begin
          return_pair <= return_pair + 3'd1;
        end
        if (fetch_done) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  // STAGING STATE
  // A group is freed when its packet completes, or when its set retires unsent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_sets <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        group_ready[k] <= 4'd0;
      end
    end else if (restart) begin
      staged_sets <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        group_ready[k] <= 4'd0;
      end
    end else begin
      staged_sets <= staged_sets + NW'(fetch_done) - NW'(retire && !skip);
      for (int k = 0; k < DEPTH; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (accept && fetch_active && return_pair[0] && fill_slot == SW'(k) && return_pair[2:1] == 2'(g)) begin
            group_ready[k][g] <= 1'b1;
          end else if (c_done && current_valid && current_slot == SW'(k) && current_group == 2'(g)) begin
            group_ready[k][g] <= 1'b0;
          end else if (retire && slot_head == SW'(k) && !entry_done[head][g]) begin
            group_ready[k][g] <= 1'b0;
          end
        end
      end
    end
  end

  // CAPTURE
  // An unusable half is played as silence: audio 0, V set. In table mode
  // C and the block start follow the timestamp, otherwise the subframe's own.
  // Z marks the first subframe of an AES3 frame, so only CH1 and CH3 carry it.
  logic [29:0] captured [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [23:0] audio;
      logic        v;
      logic        u;
      logic        c;
      logic        z;
      if (read_ok[h]) begin
        audio = read_data[32*h+8 +: 24];
        v = read_data[32*h];
        u = read_data[32*h+1];
        c = fetch_from_payload ? read_data[32*h+2] : fetch_c;
        z = fetch_from_payload ? read_data[32*h+3] : fetch_z;
      end else begin
        audio = 24'd0;
        v = 1'b1;
        u = 1'b0;
        c = fetch_c;
        z = fetch_z;
      end
      captured[h] = {!read_ok[h], z && h == 0, ^{audio, v, u, c}, c, u, v, audio};
    end
  end

  always_ff @(posedge clk) begin
    if (accept && fetch_active) begin
      staged[fill_slot][return_pair[2:1]][{return_pair[0], 1'b0}] <= captured[0];
      staged[fill_slot][return_pair[2:1]][{return_pair[0], 1'b1}] <= captured[1];
    end
  end

  // SILENCE EVENTS
  // Silent channels count when their packet completes, so a set that is fetched again or never
  // sent counts once or not at all. A packet that completes after a restart has still been
  // played. The pulses are spread out, one per cycle, and drain long before the next packet
  // completes.
  logic [2:0] silence_pending;
  logic [2:0] silence_completed;

  assign silence_completed = (c_done && c_streaming)
                             ? 3'(current_silent[0]) + 3'(current_silent[1]) + 3'(current_silent[2])
                               + 3'(current_silent[3])
                             : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence_pending <= 3'd0;
      silence <= 1'b0;
    end else begin
      silence <= silence_pending != 3'd0;
      silence_pending <= silence_pending + silence_completed - 3'(silence_pending != 3'd0);
    end
  end

  // CONTROL PACKETS
  // One per group in the Y stream of line 9, and of line 571 when interlaced.
  logic [3:0] control_pending;
  logic       control_offer;
  logic [1:0] control_group;
  logic [1:0] control_previous;
  logic [1:0] control_current;
  logic [1:0] control_lowest;

  always_comb begin
    control_lowest = 2'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (control_pending[g]) begin
        control_lowest = 2'(g);
      end
    end
  end

  // Pending packets are dropped at the next EAV even while the gate is closed,
  // so that a link enabled again later does not send them on another line.
  always_ff @(posedge ungated_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_pending <= 4'd0;
    end else if (line_eav) begin
      control_pending <= (line_number == 11'd9 || (line_interlaced && line_number == 11'd571)) && enable_sampled ? 4'hF : 4'd0;
    end else if (y_open) begin
      control_pending[control_previous] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_offer <= 1'b0;
      control_group <= 2'd0;
      control_previous <= 2'd0;
      control_current <= 2'd0;
      y_streaming <= 1'b0;
    end else begin
      control_offer <= control_pending != 4'd0 && enable_sampled && line_locked && !line_eav;
      control_group <= control_lowest;
      control_previous <= control_group;

      if (y_open) begin
        y_streaming <= 1'b1;
        control_current <= control_previous;
      end else if (y_cut || y_done) begin
        y_streaming <= 1'b0;
      end
    end
  end

  assign y_offer = control_offer;

  margam_builder_control u_control (
    .clk   (clk),
    .rst_n (rst_n),
    .prime (y_cut || !y_streaming && !y_open),
    .step  (word_step && (y_streaming || y_open) && !y_cut),
    .group (y_open ? control_previous : control_current),
    .word  (y_word)
  );

  // CLOCK GATE HOLD
  // The gate must stay open while an offer stands, a packet opens or streams,
  // a read is outstanding or a count is still to be reported, and until a
  // change of enable has been sampled. An open reaches the builder a cycle
  // after the offer it takes, so an offer that a disable withdraws can still
  // open a packet. No term is needed for missed, which a restart clears while
  // the enable terms still hold the gate.
  assign busy = read_request
             || issued
             || outstanding != 4'd0
             || c_offer
             || y_offer
             || c_open
             || y_open
             || c_streaming
             || y_streaming
             || silence_pending != 3'd0
             || silence
             || sent
             || enable != enable_sampled
             || enable_sampled != enable_before;

endmodule
