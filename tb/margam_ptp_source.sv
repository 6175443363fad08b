`timescale 1ns / 1ps

module margam_ptp_source (
  input  logic        clk,
  output logic [47:0] ptp_seconds,
  output logic [29:0] ptp_nanoseconds,
  output logic        ptp_valid
);

  import margam_tb_pkg::*;

  localparam int INSTANT_SLOTS = 4096;
  localparam longint unsigned SECONDS_MASK = 64'hFFFF_FFFF_FFFF;

  longint unsigned seconds = 0;
  longint unsigned nanoseconds = 0;
  longint signed pending_step = 0;
  longint unsigned extra_ns = 0;      // added per cycle to run PTP fast
  bit valid = 1'b0;

  // Count that the block sees at the current edge, and when each count began
  logic [31:0] count = '0;
  bit count_known = 1'b0;
  logic [31:0] instant_count [INSTANT_SLOTS];
  realtime instant_time [INSTANT_SLOTS];

  initial begin
    for (int i = 0; i < INSTANT_SLOTS; i++) begin
      instant_count[i] = '1;
      instant_time[i] = 0;
    end
    ptp_seconds = '0;
    ptp_nanoseconds = '0;
    ptp_valid = 1'b0;
  end

  // STEP AND LOAD
  function automatic void set_time(longint unsigned new_seconds, longint unsigned new_nanoseconds);
    seconds = new_seconds;
    nanoseconds = new_nanoseconds;
    count_known = 1'b0;
  endfunction

  function automatic void step(longint signed delta_ns);
    pending_step = delta_ns;
  endfunction

  function automatic void set_valid(bit value);
    valid = value;
  endfunction

  function automatic realtime instant(logic [31:0] number);
    if (instant_count[number % INSTANT_SLOTS] == number)
      return instant_time[number % INSTANT_SLOTS];
    return 0;
  endfunction

  // ADVANCE 8 NS PER CYCLE
  always @(posedge clk) begin
    logic [31:0] seen;
    longint signed total;
    longint signed carry;

    seen = media_count(ptp_seconds, ptp_nanoseconds);
    if (ptp_valid && count_known && seen == count + 1) begin
      instant_count[seen % INSTANT_SLOTS] = seen;
      instant_time[seen % INSTANT_SLOTS] = $realtime;
    end
    count_known = ptp_valid;
    count = seen;

    // Seconds wrap at 2^48 as at the port. A step is added to the nanoseconds alone, since the
    // whole time in nanoseconds overflows 64 bits past second 9.2e9.
    nanoseconds = nanoseconds + 8 + extra_ns;
    if (pending_step != 0) begin
      total = longint'(nanoseconds) + pending_step;
      carry = total / 1000000000;
      total = total % 1000000000;
      if (total < 0) begin
        total = total + 1000000000;
        carry = carry - 1;
      end
      seconds = (seconds + carry) & SECONDS_MASK;
      nanoseconds = longint'(total);
      pending_step = 0;
    end
    while (nanoseconds >= 1000000000) begin
      nanoseconds = nanoseconds - 1000000000;
      seconds = (seconds + 1) & SECONDS_MASK;
    end
    ptp_seconds <= 48'(seconds);
    ptp_nanoseconds <= 30'(nanoseconds);
    ptp_valid <= valid;
  end

endmodule
