// Media count crossing from the fabric clock to the video clock by a toggle handshake.
module margam_tick_crossing (
  // FABRIC SIDE
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [31:0] count,
  input  logic        tick,
  input  logic        step,
  input  logic        valid,

  // VIDEO SIDE
  input  logic        video_clk,
  input  logic        video_rst_n,
  output logic [31:0] media_count,
  output logic        media_tick,
  output logic        media_step,
  output logic        media_valid
);

  // FABRIC SENDER
  // The held fields stay stable from the request toggle until the acknowledge returns,
  // which is what lets the video side sample them without a synchronizer.
  logic        request_toggle;
  logic        acknowledge_sync;
  logic        busy;
  logic        send;
  logic        pending_tick;
  logic        pending_step;
  logic        sent_valid;
  logic [31:0] held_count;
  logic        held_tick;
  logic        held_step;
  logic        held_valid;
  logic        acknowledge_toggle;

  margam_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign busy = request_toggle != acknowledge_sync;
  // A pulse goes out in its own cycle when the handshake is free, so the count sent is the
  // count of that tick. Pulses that meet a busy handshake wait and merge.
  assign send = !busy && (tick || step || pending_tick || pending_step || (valid != sent_valid));

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request_toggle <= 1'b0;
      pending_tick <= 1'b0;
      pending_step <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      pending_tick <= (tick || pending_tick) && !send;
      pending_step <= (step || pending_step) && !send;
      if (send) begin
        request_toggle <= !request_toggle;
        sent_valid <= valid;
      end
    end
  end

  // The held fields have no reset. A fabric reset reaches the video side a few video cycles
  // later, and until then a request may still be sampled there, so the fields must not change.
  always_ff @(posedge fabric_clk) begin
    if (send) begin
      held_count <= count;
      held_tick <= tick || pending_tick;
      held_step <= step || pending_step;
      held_valid <= valid;
    end
  end

  // VIDEO RECEIVER
  logic request_sync;
  logic arrived;

  margam_sync u_request_sync (
    .clk   (video_clk),
    .rst_n (video_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign arrived = request_sync != acknowledge_toggle;

  always_ff @(posedge video_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      acknowledge_toggle <= 1'b0;
      media_count <= '0;
      media_tick <= 1'b0;
      media_step <= 1'b0;
      media_valid <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
      media_tick <= arrived && held_tick && held_valid;
      media_step <= arrived && held_step && held_valid;
      if (arrived) begin
        media_count <= held_count;
        media_valid <= held_valid;
      end
    end
  end

endmodule
