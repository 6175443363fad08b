// Media clock that counts 48 kHz periods of PTP time on the fabric clock.
module margam_media_clock (
  input  logic        clk,
  input  logic        rst_n,

  // PTP TIME
  input  logic [47:0] ptp_seconds,
  input  logic [29:0] ptp_nanoseconds,
  input  logic        ptp_valid,

  // MEDIA COUNT
  output logic [31:0] count,
  output logic        tick,
  output logic        step,
  output logic        valid,

  // REGISTER BUS
  input  logic        rbus_valid,
  input  logic        rbus_write,
  input  logic [11:2] rbus_addr,
  input  logic [31:0] rbus_wdata,
  output logic        rbus_ack,
  output logic [31:0] rbus_rdata,
  output logic        rbus_err,

  // EVENTS
  output logic        event_step,
  output logic        event_ptp_invalid
);

  // Instants are kept in thirds of a nanosecond, so one period is exactly 62500 and a
  // second is 3e9, which still fits in 32 bits.
  localparam logic [31:0] PERIOD = 32'd62500;
  localparam logic [15:0] PERIODS_PER_SECOND = 16'd48000;

  // INPUT REGISTERS
  logic [47:0] time_seconds;
  logic [29:0] time_nanoseconds;
  logic        time_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= ptp_valid;
    end
  end

  always_ff @(posedge clk) begin
    time_seconds <= ptp_seconds;
    time_nanoseconds <= ptp_nanoseconds;
  end

  // TIME IN THIRDS
  // The upper half of 3 * nanoseconds is registered with and without the lower carry, and the
  // carry picks one in the next stage to keep every carry chain at 16 bits.
  logic [47:0] now_seconds;
  logic [31:0] now_thirds;
  logic        now_valid;
  logic [16:0] thirds_low;
  logic [15:0] thirds_high;
  logic [15:0] thirds_high_carry;
  logic [16:0] sum_high_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_valid <= 1'b0;
    end else begin
      now_valid <= time_valid;
    end
  end

  // A one appended below both operands adds a carry into bit 0
  assign sum_high_carry = {2'b00, time_nanoseconds[29:16], 1'b1} + {1'b0, time_nanoseconds[29:15], 1'b1};

  always_ff @(posedge clk) begin
    now_seconds <= time_seconds;
    thirds_low <= {1'b0, time_nanoseconds[15:0]} + {1'b0, time_nanoseconds[14:0], 1'b0};
    thirds_high <= {2'b00, time_nanoseconds[29:16]} + {1'b0, time_nanoseconds[29:15]};
    thirds_high_carry <= sum_high_carry[16:1];
  end

  assign now_thirds = {thirds_low[16] ? thirds_high_carry : thirds_high, thirds_low[15:0]};

  // INSTANTS
  // Base is the instant of the current count, near the next one and far the one after.
  logic [47:0] base_seconds;
  logic [31:0] base_thirds;
  logic [47:0] near_seconds;
  logic [31:0] near_thirds;
  logic [47:0] far_seconds;
  logic [31:0] far_thirds;
  logic [15:0] far_index;                      // period of far within its second
  logic [15:0] far_high_next;                  // far_thirds[31:16] + 1
  logic        far_wrap;
  logic [16:0] far_low_sum;
  logic [47:0] far_seconds_next;
  logic [47:0] after_seconds;
  logic [31:0] after_thirds;
  logic [15:0] after_high_next;
  logic [15:0] after_index;

  assign far_wrap = far_index == PERIODS_PER_SECOND - 16'd1;
  assign far_low_sum = {1'b0, far_thirds[15:0]} + {1'b0, PERIOD[15:0]};

  assign after_seconds = far_wrap ? far_seconds_next : far_seconds;
  assign after_thirds = far_wrap ? 32'd0 : {far_low_sum[16] ? far_high_next : far_thirds[31:16], far_low_sum[15:0]};
  assign after_high_next = far_wrap ? 16'd1 : far_low_sum[16] ? far_high_next + 16'd1 : far_high_next;
  assign after_index = far_wrap ? 16'd0 : far_index + 16'd1;

  // COMPARE
  // Seconds wrap at 2^48, so an instant in the next second may read 0. The seconds are
  // compared by the sign of their difference modulo 2^48 to keep that wrap in order.
  logic below_base;
  logic reached_near;
  logic reached_far;
  logic compare_valid;
  logic seconds_before_base;
  logic seconds_before_near;
  logic seconds_before_far;

  assign seconds_before_base = (now_seconds[46:0] < base_seconds[46:0]) ^ now_seconds[47] ^ base_seconds[47];
  assign seconds_before_near = (now_seconds[46:0] < near_seconds[46:0]) ^ now_seconds[47] ^ near_seconds[47];
  assign seconds_before_far = (now_seconds[46:0] < far_seconds[46:0]) ^ now_seconds[47] ^ far_seconds[47];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      below_base <= 1'b0;
      reached_near <= 1'b0;
      reached_far <= 1'b0;
    end else begin
      compare_valid <= now_valid;
      below_base <= seconds_before_base || ((now_seconds == base_seconds) && (now_thirds < base_thirds));
      reached_near <= !(seconds_before_near || ((now_seconds == near_seconds) && (now_thirds < near_thirds)));
      reached_far <= !(seconds_before_far || ((now_seconds == far_seconds) && (now_thirds < far_thirds)));
    end
  end

  // ALIGNMENT
  // Long division of the thirds by 62500 gives the period within the second, and a
  // shift-and-add multiply gives seconds * 48000, one bit per cycle each. The aligned count
  // goes out with the step at the first compare after it, one higher if the PTP time has
  // passed the next instant meanwhile, and that instant is not ticked.
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DIVIDE,
    STATE_LOAD,
    STATE_SHIFT_FIRST,
    STATE_SHIFT_SECOND,
    STATE_RUN
  } state_t;

  state_t      state;
  logic [3:0]  iteration;
  logic [15:0] remainder;                      // stays below 62500
  logic [15:0] dividend;
  logic [15:0] quotient;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] product_shifted_sum;
  logic [31:0] product_shifted_carry;
  logic [31:0] product_addend;
  logic [16:0] aligned_low;
  logic [15:0] aligned_high;
  logic [16:0] aligned_high_sum;
  logic [16:0] count_low_next;
  logic [15:0] count_high_next;
  logic [47:0] align_seconds;
  logic [31:0] align_thirds;
  logic [15:0] align_high_less;                // align_thirds[31:16] - 1
  logic [15:0] align_high_more;                // align_thirds[31:16] + 1
  logic        realign;                        // alignment replaces a running count
  logic        settle;                         // compare flags lag the instants by a cycle
  logic        step_due;                       // aligned count not yet issued
  logic        instant_close;
  logic        issue_step;
  logic [16:0] trial;
  logic [15:0] trial_less;
  logic        trial_fits;
  logic        shift_instants;

  assign trial = {remainder, dividend[15]};
  assign trial_less = trial[15:0] - PERIOD[15:0];
  assign trial_fits = trial >= {1'b0, PERIOD[15:0]};

  // An aligned time less than 1060 thirds (353 ns) before the next instant holds its step
  // back until that instant, since a tick right after a step would wait for the step's
  // handshake in the tick crossing and reach the builders late.
  localparam logic [15:0] CLOSE_THIRDS = 16'd61440;

  assign instant_close = remainder >= CLOSE_THIRDS;
  assign issue_step = (state == STATE_RUN) && compare_valid && !settle && step_due && !below_base && !reached_far
                      && (reached_near || !instant_close);
  assign shift_instants = (state == STATE_SHIFT_FIRST) || (state == STATE_SHIFT_SECOND)
                          || ((state == STATE_RUN) && compare_valid && !settle && reached_near
                              && !below_base && !reached_far);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      iteration <= '0;
      count <= '0;
      tick <= 1'b0;
      step <= 1'b0;
      valid <= 1'b0;
      realign <= 1'b0;
      settle <= 1'b0;
      step_due <= 1'b0;
      event_step <= 1'b0;
      event_ptp_invalid <= 1'b0;
    end else begin
      tick <= 1'b0;
      step <= 1'b0;
      event_step <= 1'b0;
      event_ptp_invalid <= 1'b0;
      settle <= shift_instants;

      if (!compare_valid) begin
        state <= STATE_IDLE;
        valid <= 1'b0;
        step_due <= 1'b0;
        event_ptp_invalid <= valid;
      end else begin
        case (state)
          STATE_IDLE: begin
            state <= STATE_DIVIDE;
            iteration <= '0;
            realign <= 1'b0;
          end

          STATE_DIVIDE: begin
            iteration <= iteration + 4'd1;
            if (iteration == 4'd15) begin
              state <= STATE_LOAD;
            end
          end

          STATE_LOAD: begin
            state <= STATE_SHIFT_FIRST;
          end

          STATE_SHIFT_FIRST: begin
            state <= STATE_SHIFT_SECOND;
          end

          STATE_SHIFT_SECOND: begin
            state <= STATE_RUN;
            count <= {aligned_high, aligned_low[15:0]};
            step_due <= 1'b1;
          end

          default: begin
            if (!settle && (below_base || reached_far)) begin
              state <= STATE_DIVIDE;
              iteration <= '0;
              realign <= valid;
            end else if (!settle && reached_near) begin
              count <= {count_low_next[16] ? count_high_next : count[31:16], count_low_next[15:0]};
              tick <= !step_due;
            end
            if (issue_step) begin
              valid <= 1'b1;
              step <= 1'b1;
              step_due <= 1'b0;
              event_step <= realign;
            end
          end
        endcase
      end
    end
  end

  // Both halves of count + 1 are ready a cycle after count changes, which is always in time
  // because count is never written in two cycles in a row.
  always_ff @(posedge clk) begin
    count_low_next <= {1'b0, count[15:0]} + 17'd1;
    count_high_next <= count[31:16] + 16'd1;
  end

  // The divider takes the newest time, one cycle ahead of the compare flags
  logic start_divide;

  assign start_divide = compare_valid
                        && ((state == STATE_IDLE)
                            || ((state == STATE_RUN) && !settle && (below_base || reached_far)));

  // The product is kept as a carry-save pair, and each quotient bit enters as the carry into
  // bit 0, so the pair ends at seconds * 48000 + quotient.
  assign product_shifted_sum = {product_sum[30:0], 1'b0};
  assign product_shifted_carry = {product_carry[30:0], 1'b0};
  assign product_addend = PERIODS_PER_SECOND[4'd15 - iteration] ? align_seconds[31:0] : 32'd0;

  always_ff @(posedge clk) begin
    if (start_divide) begin
      align_seconds <= now_seconds;
      align_thirds <= now_thirds;
      remainder <= now_thirds[31:16];
      dividend <= now_thirds[15:0];
      quotient <= '0;
      product_sum <= '0;
      product_carry <= '0;
    end else if (state == STATE_DIVIDE) begin
      remainder <= trial_fits ? trial_less : trial[15:0];
      dividend <= {dividend[14:0], 1'b0};
      quotient <= {quotient[14:0], trial_fits};
      product_sum <= product_shifted_sum ^ product_shifted_carry ^ product_addend;
      product_carry <= {(product_shifted_sum[30:0] & product_shifted_carry[30:0])
                        | (product_shifted_sum[30:0] & product_addend[30:0])
                        | (product_shifted_carry[30:0] & product_addend[30:0]), trial_fits};
    end
  end

  // Both neighbours of the upper half are ready long before LOAD
  always_ff @(posedge clk) begin
    align_high_less <= align_thirds[31:16] - 16'd1;
    align_high_more <= align_thirds[31:16] + 16'd1;
  end

  // The pair is resolved in LOAD and SHIFT_FIRST, low half first, and count takes the sum in
  // SHIFT_SECOND.
  assign aligned_high_sum = {product_sum[31:16], 1'b1} + {product_carry[31:16], aligned_low[16]};

  always_ff @(posedge clk) begin
    aligned_low <= {1'b0, product_sum[15:0]} + {1'b0, product_carry[15:0]};
    aligned_high <= aligned_high_sum[16:1];
  end

  // Appended bits of the carry-in sums
  logic unused_carry_in;

  assign unused_carry_in = sum_high_carry[0] ^ aligned_high_sum[0];

  // SECONDS INCREMENT
  // far_seconds + 1 is prepared a cycle ahead in three pieces. far_seconds only changes at
  // LOAD, where the piece registers take the same aligned seconds, and at a wrap, after which
  // the next wrap is a second away.
  logic [47:0] seconds_source;
  logic [16:0] seconds_low_next;
  logic [16:0] seconds_middle_next;
  logic [15:0] seconds_high_next;

  assign seconds_source = (state == STATE_LOAD) ? align_seconds : far_seconds;

  always_ff @(posedge clk) begin
    seconds_low_next <= {1'b0, seconds_source[15:0]} + 17'd1;
    seconds_middle_next <= {1'b0, seconds_source[31:16]} + 17'd1;
    seconds_high_next <= seconds_source[47:32] + 16'd1;
  end

  assign far_seconds_next[15:0] = seconds_low_next[15:0];
  assign far_seconds_next[31:16] = seconds_low_next[16] ? seconds_middle_next[15:0] : far_seconds[31:16];
  assign far_seconds_next[47:32] = (seconds_low_next[16] && seconds_middle_next[16]) ? seconds_high_next
                                                                                       : far_seconds[47:32];

  // INSTANT UPDATE
  logic [16:0] load_low;

  assign load_low = {1'b0, align_thirds[15:0]} - {1'b0, remainder};

  always_ff @(posedge clk) begin
    if (state == STATE_LOAD) begin
      far_seconds <= align_seconds;
      far_thirds <= {load_low[16] ? align_high_less : align_thirds[31:16], load_low[15:0]};
      far_high_next <= load_low[16] ? align_thirds[31:16] : align_high_more;
      far_index <= quotient;
    end else if (shift_instants) begin
      base_seconds <= near_seconds;
      base_thirds <= near_thirds;
      near_seconds <= far_seconds;
      near_thirds <= far_thirds;
      far_seconds <= after_seconds;
      far_thirds <= after_thirds;
      far_high_next <= after_high_next;
      far_index <= after_index;
    end
  end

  // STEP COUNTER
  // Any write clears the counter, so the data is not used
  logic        unused_wdata;
  logic [15:0] steps;
  logic        bus_count;
  logic        bus_steps;

  assign bus_count = rbus_addr[11:2] == 10'h012;
  assign bus_steps = rbus_addr[11:2] == 10'h013;
  assign unused_wdata = ^rbus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
    end else if (rbus_valid && rbus_write && bus_steps) begin
      steps <= {15'd0, event_step};
    end else if (event_step) begin
      steps <= steps + 16'd1;
    end
  end

  // BUS ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbus_ack <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack <= rbus_valid && (bus_count || bus_steps);
      if (rbus_valid && !rbus_write && bus_count) begin
        rbus_rdata <= count;
      end else if (rbus_valid && !rbus_write && bus_steps) begin
        rbus_rdata <= {16'd0, steps};
      end else begin
        rbus_rdata <= '0;
      end
    end
  end

  assign rbus_err = 1'b0;

endmodule
