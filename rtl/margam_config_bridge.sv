// Link configuration with a fabric copy and a video copy joined by a request handshake.
module margam_config_bridge
  import margam_pkg::LINKS;
(
  // FABRIC SIDE
  input  logic                fabric_clk,
  input  logic                fabric_rst_n,
  input  logic                fabric_xrst_n,
  input  logic                rbus_valid,
  input  logic                rbus_write,
  input  logic [11:2]         rbus_addr,
  input  logic [31:0]         rbus_wdata,
  output logic                rbus_ack,
  output logic [31:0]         rbus_rdata,
  output logic                rbus_err,
  output logic                video_ready,

  // VIDEO SIDE
  input  logic                video_clk,
  input  logic                video_rst_n,
  output logic [LINKS-1:0]    link_enable,
  output logic [LINKS-1:0]    link_cs_from_payload,
  output logic [LINKS*6-1:0]  link_offset,
  output logic [LINKS*40-1:0] link_map,
  output logic [LINKS*192-1:0] link_channel_status,
  output logic [5:0]          window_offset,
  output logic                link_configured,
  input  logic [LINKS-1:0]    link_silence,
  input  logic [LINKS-1:0]    link_missed,
  input  logic [LINKS-1:0]    link_cut,
  input  logic [LINKS-1:0]    link_sent,
  input  logic [LINKS-1:0]    link_locked,
  input  logic [LINKS-1:0]    link_interlaced,
  input  logic [LINKS*12-1:0] link_line_words,
  input  logic                window_dropped
);

  // Registers of a link as carried by the handshake: 0 control, 1 and 2 map, 3 to 8 channel
  // status, 9 to 13 the video-side counters and status. Link 0 register 14 is the window
  // drop counter, and register 15 marks the end of a full configuration.
  localparam int LINK_REGISTERS = 9;
  localparam int ENTRIES = LINKS * LINK_REGISTERS + 1;
  localparam logic [3:0] REGISTER_SILENCE = 4'd9;
  localparam logic [3:0] REGISTER_VIDEO = 4'd13;
  localparam logic [3:0] REGISTER_WINDOW = 4'd14;
  localparam logic [3:0] REGISTER_COMPLETE = 4'd15;

  // FABRIC COPY
  logic [LINKS-1:0] fabric_enable;
  logic [LINKS-1:0] fabric_cs_from_payload;
  logic [5:0]       fabric_offset [LINKS];
  logic [39:0]      fabric_map [LINKS];
  logic [191:0]     fabric_channel_status [LINKS];

  // BUS DECODE
  logic       bus_link_area;
  logic [1:0] bus_link;
  logic [4:0] bus_offset;
  logic       bus_config;
  logic       bus_video;
  logic [3:0] bus_register;

  assign bus_link_area = rbus_addr[11:9] == 3'b001;
  assign bus_link = rbus_addr[8:7];
  assign bus_offset = rbus_addr[6:2];

  always_comb begin
    bus_config = 1'b0;
    bus_video = 1'b0;
    bus_register = '0;
    if (bus_link_area && (bus_offset <= 5'd2)) begin
      bus_config = 1'b1;
      bus_register = bus_offset[3:0];
    end else if (bus_link_area && (bus_offset >= 5'd8) && (bus_offset <= 5'd13)) begin
      bus_config = 1'b1;
      bus_register = bus_offset[3:0] - 4'd5;
    end else if (bus_link_area && (bus_offset >= 5'd16) && (bus_offset <= 5'd20)) begin
      bus_video = 1'b1;
      bus_register = bus_offset[3:0] + 4'd9;
    end else if (rbus_addr[11:2] == 10'h100) begin
      bus_video = 1'b1;
      bus_register = REGISTER_WINDOW;
    end
  end

  // CONFIGURATION WORD SELECT
  // One selector serves both bus reads and the sender. A bus request takes it, and the
  // sender waits for the next cycle.
  logic [1:0]  select_link;
  logic [3:0]  select_register;
  logic [31:0] select_word;
  logic [39:0] select_map;

  assign select_map = fabric_map[select_link];

  always_comb begin
    case (select_register)
      4'd0: select_word = {18'd0, fabric_offset[select_link], 6'd0, fabric_cs_from_payload[select_link],
                           fabric_enable[select_link]};
      4'd1: select_word = {3'd0, select_map[19:15], 3'd0, select_map[14:10], 3'd0, select_map[9:5],
                           3'd0, select_map[4:0]};
      4'd2: select_word = {3'd0, select_map[39:35], 3'd0, select_map[34:30], 3'd0, select_map[29:25],
                           3'd0, select_map[24:20]};
      4'd3: select_word = fabric_channel_status[select_link][31:0];
      4'd4: select_word = fabric_channel_status[select_link][63:32];
      4'd5: select_word = fabric_channel_status[select_link][95:64];
      4'd6: select_word = fabric_channel_status[select_link][127:96];
      4'd7: select_word = fabric_channel_status[select_link][159:128];
      default: select_word = fabric_channel_status[select_link][191:160];
    endcase
  end

  // FABRIC WRITES AND DIRTY MARKS
  logic [ENTRIES-1:0] dirty;
  logic               ready_seen;
  logic               config_write;
  logic               sender_found;
  logic               send_config;
  logic [1:0]         sender_link;
  logic [3:0]         sender_register;
  logic               lowest_found;
  logic [1:0]         lowest_link;
  logic [3:0]         lowest_register;

  assign config_write = rbus_valid && rbus_write && bus_config;

  // Entry e is register e mod 9 of link e / 9, the last entry is the completion mark.
  // The lowest dirty entry is searched by link first and then by register.
  always_comb begin
    logic [LINK_REGISTERS-1:0] link_dirty;
    logic                      link_found;
    lowest_found = dirty != '0;
    lowest_link = '0;
    link_found = 1'b0;
    for (int l = LINKS - 1; l >= 0; l--) begin
      if (dirty[l * LINK_REGISTERS +: LINK_REGISTERS] != '0) begin
        lowest_link = 2'(l);
        link_found = 1'b1;
      end
    end
    link_dirty = dirty[lowest_link * LINK_REGISTERS +: LINK_REGISTERS];
    lowest_register = REGISTER_COMPLETE;
    if (link_found) begin
      for (int r = LINK_REGISTERS - 1; r >= 0; r--) begin
        if (link_dirty[r]) begin
          lowest_register = 4'(r);
        end
      end
    end
  end

  // The search result is registered, so the sender works from dirty marks one cycle old.
  // That is safe because a send keeps outstanding high for the whole round trip, and a mark
  // is only ever cleared by its own send.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      sender_found <= 1'b0;
      sender_link <= '0;
      sender_register <= REGISTER_COMPLETE;
    end else begin
      sender_found <= lowest_found;
      sender_link <= lowest_link;
      sender_register <= lowest_register;
    end
  end

  assign select_link = rbus_valid ? bus_link : sender_link;
  assign select_register = rbus_valid ? bus_register : sender_register;

  for (genvar l = 0; l < LINKS; l++) begin : g_fabric_copy
    always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        fabric_enable[l] <= 1'b0;
        fabric_cs_from_payload[l] <= 1'b0;
        fabric_offset[l] <= '0;
        fabric_map[l] <= '0;
        fabric_channel_status[l] <= '0;
      end else if (config_write && (bus_link == 2'(l))) begin
        case (bus_register)
          4'd0: begin
            fabric_enable[l] <= rbus_wdata[0];
            fabric_cs_from_payload[l] <= rbus_wdata[1];
            fabric_offset[l] <= rbus_wdata[13:8];
          end
          4'd1: fabric_map[l][19:0] <= {rbus_wdata[28:24], rbus_wdata[20:16], rbus_wdata[12:8], rbus_wdata[4:0]};
          4'd2: fabric_map[l][39:20] <= {rbus_wdata[28:24], rbus_wdata[20:16], rbus_wdata[12:8], rbus_wdata[4:0]};
          4'd3: fabric_channel_status[l][31:0] <= rbus_wdata;
          4'd4: fabric_channel_status[l][63:32] <= rbus_wdata;
          4'd5: fabric_channel_status[l][95:64] <= rbus_wdata;
          4'd6: fabric_channel_status[l][127:96] <= rbus_wdata;
          4'd7: fabric_channel_status[l][159:128] <= rbus_wdata;
          default: fabric_channel_status[l][191:160] <= rbus_wdata;
        endcase
      end
    end
  end

  // HANDSHAKE, FABRIC SIDE
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_early;
  logic        acknowledge_sync;
  logic        outstanding;
  logic        outstanding_access;
  logic        video_alive;
  logic [5:0]  request_code;                   // link and register
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] acknowledge_data;
  logic        returned;

  margam_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_xrst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_early)
  );

  // A third stage on the acknowledge. A video reset clears the toggle, which could read as a
  // return, and the crossing reset must hold this side before the cleared toggle gets through.
  always_ff @(posedge fabric_clk or negedge fabric_xrst_n) begin
    if (!fabric_xrst_n) begin
      acknowledge_sync <= 1'b0;
    end else begin
      acknowledge_sync <= acknowledge_early;
    end
  end

  margam_sync u_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_xrst_n),
    .d     (video_alive),
    .q     (video_ready)
  );

  assign returned = outstanding && (acknowledge_sync == request_toggle);

  // BUS ACCESS STATE
  logic        access_pending;                 // video-side access waiting for its answer
  logic        access_sent;
  logic [5:0]  access_code;
  logic        access_write;
  logic [31:0] access_data;
  logic        send_access;

  assign send_access = access_pending && !access_sent && !outstanding && video_ready;
  assign send_config = !send_access && !outstanding && sender_found && !rbus_valid && video_ready;

  always_ff @(posedge fabric_clk or negedge fabric_xrst_n) begin
    if (!fabric_xrst_n) begin
      request_toggle <= 1'b0;
      outstanding <= 1'b0;
      outstanding_access <= 1'b0;
      access_sent <= 1'b0;
    end else begin
      if (send_access || send_config) begin
        request_toggle <= !request_toggle;
        outstanding <= 1'b1;
        outstanding_access <= send_access;
      end else if (returned) begin
        outstanding <= 1'b0;
      end
      if (send_access) begin
        access_sent <= 1'b1;
      end
      if (returned && outstanding_access) begin
        access_sent <= 1'b0;
      end
    end
  end

  // The request words have no reset. A fabric reset reaches the video side a few video cycles
  // later, and until then a request may still be sampled there, so the words must not change.
  always_ff @(posedge fabric_clk) begin
    if (send_access) begin
      request_code <= access_code;
      request_write <= access_write;
      request_data <= access_data;
    end else if (send_config) begin
      request_code <= {sender_link, sender_register};
      request_write <= 1'b1;
      request_data <= select_word;
    end
  end

  // A config write sets its mark after the sender clears it, so a value written while its
  // old value is in flight is sent again
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      dirty <= '0;
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= video_ready;
      if (video_ready && !ready_seen) begin
        dirty <= '1;
      end else begin
        for (int l = 0; l < LINKS; l++) begin
          for (int r = 0; r < LINK_REGISTERS; r++) begin
            if (send_config && (sender_link == 2'(l)) && (sender_register == 4'(r))) begin
              dirty[l * LINK_REGISTERS + r] <= 1'b0;
            end
          end
        end
        if (send_config && (sender_register == REGISTER_COMPLETE)) begin
          dirty[ENTRIES - 1] <= 1'b0;
        end
        for (int l = 0; l < LINKS; l++) begin
          for (int r = 0; r < LINK_REGISTERS; r++) begin
            if (config_write && (bus_link == 2'(l)) && (bus_register == 4'(r))) begin
              dirty[l * LINK_REGISTERS + r] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // BUS ANSWER
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      access_pending <= 1'b0;
      access_code <= '0;
      access_write <= 1'b0;
      access_data <= '0;
      rbus_ack <= 1'b0;
      rbus_err <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack <= 1'b0;
      rbus_err <= 1'b0;
      rbus_rdata <= '0;
      if (rbus_valid && bus_config) begin
        rbus_ack <= 1'b1;
        rbus_rdata <= rbus_write ? 32'd0 : select_word;
      end else if (rbus_valid && bus_video && !video_ready) begin
        rbus_ack <= 1'b1;
        rbus_err <= 1'b1;
      end else if (rbus_valid && bus_video) begin
        access_pending <= 1'b1;
        access_code <= {bus_link, bus_register};
        access_write <= rbus_write;
        access_data <= rbus_wdata;
      end else if (access_pending && !video_ready) begin
        access_pending <= 1'b0;
        rbus_ack <= 1'b1;
        rbus_err <= 1'b1;
      end else if (access_pending && returned && outstanding_access) begin
        access_pending <= 1'b0;
        rbus_ack <= 1'b1;
        rbus_rdata <= access_write ? 32'd0 : acknowledge_data;
      end
    end
  end

  // HANDSHAKE, VIDEO SIDE
  // Code, write flag and data are held by the fabric side until the acknowledge returns.
  logic       request_sync;
  logic       arrived;
  logic [1:0] arrived_link;
  logic [3:0] arrived_register;

  margam_sync u_request_sync (
    .clk   (video_clk),
    .rst_n (video_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign arrived = request_sync != acknowledge_toggle;
  assign arrived_link = request_code[5:4];
  assign arrived_register = request_code[3:0];

  // VIDEO COPY
  logic [LINKS-1:0] video_enable;
  logic             configured;

  for (genvar l = 0; l < LINKS; l++) begin : g_video_copy
    always_ff @(posedge video_clk or negedge video_rst_n) begin
      if (!video_rst_n) begin
        video_enable[l] <= 1'b0;
        link_cs_from_payload[l] <= 1'b0;
        link_offset[6 * l +: 6] <= '0;
        link_map[40 * l +: 40] <= '0;
        link_channel_status[192 * l +: 192] <= '0;
      end else if (arrived && request_write && (arrived_link == 2'(l))) begin
        case (arrived_register)
          4'd0: begin
            video_enable[l] <= request_data[0];
            link_cs_from_payload[l] <= request_data[1];
            link_offset[6 * l +: 6] <= request_data[13:8];
          end
          4'd1: link_map[40 * l +: 20] <= {request_data[28:24], request_data[20:16], request_data[12:8],
                                           request_data[4:0]};
          4'd2: link_map[40 * l + 20 +: 20] <= {request_data[28:24], request_data[20:16], request_data[12:8],
                                                request_data[4:0]};
          4'd3: link_channel_status[192 * l +: 32] <= request_data;
          4'd4: link_channel_status[192 * l + 32 +: 32] <= request_data;
          4'd5: link_channel_status[192 * l + 64 +: 32] <= request_data;
          4'd6: link_channel_status[192 * l + 96 +: 32] <= request_data;
          4'd7: link_channel_status[192 * l + 128 +: 32] <= request_data;
          4'd8: link_channel_status[192 * l + 160 +: 32] <= request_data;
          default: begin
          end
        endcase
      end
    end
  end

  // VIDEO COUNTERS
  // Counter index is 4 * register + link for the per-link counters, 16 for window drops
  localparam int COUNTERS = 4 * LINKS + 1;

  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [4:0]          arrived_counter;
  logic                arrived_is_counter;

  assign counter_event = {window_dropped, link_sent, link_cut, link_missed, link_silence};
  assign arrived_is_counter = ((arrived_register >= REGISTER_SILENCE) && (arrived_register < REGISTER_VIDEO))
                              || (arrived_register == REGISTER_WINDOW);
  assign arrived_counter = (arrived_register == REGISTER_WINDOW) ? 5'd16
                           : {1'b0, arrived_register[1:0] - 2'd1, arrived_link};

  always_ff @(posedge video_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (arrived && request_write && arrived_is_counter && (arrived_counter == 5'(c))) begin
          counter[c] <= {15'd0, counter_event[c]};
        end else if (counter_event[c]) begin
          counter[c] <= counter[c] + 16'd1;
        end
      end
    end
  end

  // VIDEO ANSWER
  logic [31:0] video_read;

  always_comb begin
    if (arrived_register == REGISTER_VIDEO) begin
      video_read = {18'd0, link_line_words[12 * arrived_link +: 12], link_interlaced[arrived_link],
                    link_locked[arrived_link]};
    end else if (arrived_is_counter) begin
      video_read = {16'd0, counter[arrived_counter]};
    end else begin
      video_read = '0;
    end
  end

  always_ff @(posedge video_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      acknowledge_toggle <= 1'b0;
      configured <= 1'b0;
      video_alive <= 1'b0;
    end else begin
      video_alive <= 1'b1;
      acknowledge_toggle <= request_sync;
      if (arrived && request_write && (arrived_register == REGISTER_COMPLETE)) begin
        configured <= 1'b1;
      end
    end
  end

  // The answer has no reset either, since the fabric side may still be taking it when a video
  // reset starts.
  always_ff @(posedge video_clk) begin
    if (arrived && !request_write) begin
      acknowledge_data <= video_read;
    end
  end

  // VIDEO OUTPUTS
  logic [5:0] offset_enabled [LINKS];
  logic [5:0] offset_low;
  logic [5:0] offset_high;

  for (genvar l = 0; l < LINKS; l++) begin : g_offset
    assign offset_enabled[l] = video_enable[l] ? link_offset[6 * l +: 6] : 6'd0;
  end

  assign offset_low = (offset_enabled[0] > offset_enabled[1]) ? offset_enabled[0] : offset_enabled[1];
  assign offset_high = (offset_enabled[2] > offset_enabled[3]) ? offset_enabled[2] : offset_enabled[3];

  always_ff @(posedge video_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      link_enable <= '0;
      window_offset <= '0;
    end else begin
      link_enable <= video_enable & {LINKS{configured}};
      window_offset <= configured ? ((offset_low > offset_high) ? offset_low : offset_high) : 6'd0;
    end
  end

  assign link_configured = configured;

endmodule
