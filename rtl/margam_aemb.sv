// Margam-AEMB top: RTP audio de-packetizer and ST 299-1 embedder for four SDI links.
module margam_aemb
  import margam_pkg::LINKS;
  import margam_pkg::FLOWS;
  import margam_pkg::CHANNELS;
  import margam_pkg::BANKS;
(
  input  logic        clk_video,
  input  logic        rst_video_n,
  input  logic [19:0] vin0_data,
  input  logic        vin0_valid,
  input  logic [19:0] vin1_data,
  input  logic        vin1_valid,
  input  logic [19:0] vin2_data,
  input  logic        vin2_valid,
  input  logic [19:0] vin3_data,
  input  logic        vin3_valid,
  output logic [19:0] vout0_data,
  output logic        vout0_valid,
  output logic [19:0] vout1_data,
  output logic        vout1_valid,
  output logic [19:0] vout2_data,
  output logic        vout2_valid,
  output logic [19:0] vout3_data,
  output logic        vout3_valid,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_rready,
  output logic        s_axil_awready,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic [47:0] ptp_seconds,
  input  logic [29:0] ptp_nanoseconds,
  input  logic        ptp_valid,
  output logic        irq,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // Each crossing reset is asserted at once by its own domain's pin and on its own clock by the
  // other pin. Registers of one domain must never see the other pin fall between their edges,
  // since those that the crossing reset clears feed others that it does not.
  logic rst_video_sync_n;
  logic rst_fabric_sync_n;
  logic rst_xv_n;
  logic rst_xf_n;

  margam_reset_sync u_video_reset_sync (
    .clk           (clk_video),
    .rst_in_n      (rst_video_n),
    .rst_clocked_n (1'b1),
    .scan_mode     (scan_mode),
    .rst_out_n     (rst_video_sync_n)
  );

  margam_reset_sync u_fabric_reset_sync (
    .clk           (clk_fabric),
    .rst_in_n      (rst_fabric_n),
    .rst_clocked_n (1'b1),
    .scan_mode     (scan_mode),
    .rst_out_n     (rst_fabric_sync_n)
  );

  margam_reset_sync u_video_cross_reset_sync (
    .clk           (clk_video),
    .rst_in_n      (rst_video_n),
    .rst_clocked_n (rst_fabric_n),
    .scan_mode     (scan_mode),
    .rst_out_n     (rst_xv_n)
  );

  margam_reset_sync u_fabric_cross_reset_sync (
    .clk           (clk_fabric),
    .rst_in_n      (rst_fabric_n),
    .rst_clocked_n (rst_video_n),
    .scan_mode     (scan_mode),
    .rst_out_n     (rst_xf_n)
  );

  // Chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // REGISTER BUS
  logic        rbus_valid;
  logic        rbus_write;
  logic [11:2] rbus_addr;
  logic [31:0] rbus_wdata;
  logic        parser_ack;
  logic [31:0] parser_rdata;
  logic        parser_err;
  logic        media_ack;
  logic [31:0] media_rdata;
  logic        media_err;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  // EVENTS AND STATUS
  logic event_dropped;
  logic event_sequence;
  logic event_overflow;
  logic event_step;
  logic event_ptp_invalid;
  logic video_ready;

  // MEDIA COUNT
  logic [31:0] fabric_count;
  logic        fabric_tick;
  logic        fabric_step;
  logic        fabric_valid;
  logic [31:0] media_count;
  logic        media_tick;
  logic        media_step;
  logic        media_valid;

  margam_regs u_regs (
    .clk               (clk_fabric),
    .rst_n             (rst_fabric_sync_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .rbus_valid        (rbus_valid),
    .rbus_write        (rbus_write),
    .rbus_addr         (rbus_addr),
    .rbus_wdata        (rbus_wdata),
    .rbus_ack          (parser_ack | media_ack | bridge_ack),
    .rbus_rdata        (parser_rdata | media_rdata | bridge_rdata),
    .rbus_err          (parser_err | media_err | bridge_err),
    .event_dropped     (event_dropped),
    .event_sequence    (event_sequence),
    .event_overflow    (event_overflow),
    .event_step        (event_step),
    .event_ptp_invalid (event_ptp_invalid),
    .media_valid       (fabric_valid),
    .video_ready       (video_ready),
    .irq               (irq)
  );

  // PACKET PATH
  logic        fifo_start;
  logic        fifo_write;
  logic        fifo_header;
  logic [63:0] fifo_data;
  logic        fifo_commit;
  logic        fifo_abort;
  logic [8:0]  fifo_space;
  logic        packet_valid;
  logic [63:0] packet_data;
  logic        packet_ready;

  margam_parser u_parser (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_sync_n),
    .fifo_rst_n     (rst_xf_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .rbus_valid     (rbus_valid),
    .rbus_write     (rbus_write),
    .rbus_addr      (rbus_addr),
    .rbus_wdata     (rbus_wdata),
    .rbus_ack       (parser_ack),
    .rbus_rdata     (parser_rdata),
    .rbus_err       (parser_err),
    .fifo_start     (fifo_start),
    .fifo_write     (fifo_write),
    .fifo_header    (fifo_header),
    .fifo_data      (fifo_data),
    .fifo_commit    (fifo_commit),
    .fifo_abort     (fifo_abort),
    .fifo_space     (fifo_space),
    .event_dropped  (event_dropped),
    .event_sequence (event_sequence),
    .event_overflow (event_overflow)
  );

  margam_packet_fifo u_packet_fifo (
    .write_clk   (clk_fabric),
    .write_rst_n (rst_xf_n),
    .start       (fifo_start),
    .write       (fifo_write),
    .header      (fifo_header),
    .data        (fifo_data),
    .commit      (fifo_commit),
    .abort       (fifo_abort),
    .space       (fifo_space),
    .read_clk    (clk_video),
    .read_rst_n  (rst_xv_n),
    .read_valid  (packet_valid),
    .read_data   (packet_data),
    .read_ready  (packet_ready)
  );

  // JITTER BUFFER WRITE
  logic [BANKS-1:0]      buffer_write_request;
  logic [7:0]            buffer_write_address;
  logic [63:0]           buffer_write_data;
  logic [1:0]            buffer_write_mask;
  logic [BANKS-1:0]      buffer_write_grant;
  logic [CHANNELS*3-1:0] channel_flow;
  logic [CHANNELS-1:0]   channel_mapped;
  logic [FLOWS*32-1:0]   flow_newest;
  logic [FLOWS-1:0]      flow_newest_valid;
  logic [5:0]            window_offset;
  logic                  window_dropped;
  logic                  link_configured;

  // The unpacker starts with the first configuration after a reset, since the write window
  // depends on the link offsets
  margam_unpacker u_unpacker (
    .clk               (clk_video),
    .rst_n             (rst_xv_n),
    .in_valid          (packet_valid),
    .in_data           (packet_data),
    .in_ready          (packet_ready),
    .media_count       (media_count),
    .media_valid       (media_valid && link_configured),
    .media_tick        (media_tick),
    .media_step        (media_step),
    .window_offset     (window_offset),
    .write_request     (buffer_write_request),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data),
    .write_mask        (buffer_write_mask),
    .write_grant       (buffer_write_grant),
    .channel_flow      (channel_flow),
    .channel_mapped    (channel_mapped),
    .flow_newest       (flow_newest),
    .flow_newest_valid (flow_newest_valid),
    .window_dropped    (window_dropped)
  );

  // JITTER BUFFER READ
  logic [LINKS-1:0]    link_enable;
  logic [LINKS-1:0]    read_request;
  logic [LINKS*5-1:0]  read_pair;
  logic [LINKS*32-1:0] read_timestamp;
  logic [LINKS-1:0]    read_grant;
  logic [LINKS-1:0]    read_valid;
  logic [LINKS*64-1:0] read_data;
  logic [LINKS*2-1:0]  read_ok;

  margam_jitter_buffer u_jitter_buffer (
    .clk               (clk_video),
    .rst_n             (rst_video_sync_n),
    .link_enable       (link_enable),
    .write_request     (buffer_write_request),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data),
    .write_mask        (buffer_write_mask),
    .write_grant       (buffer_write_grant),
    .channel_flow      (channel_flow),
    .channel_mapped    (channel_mapped),
    .flow_newest       (flow_newest),
    .flow_newest_valid (flow_newest_valid),
    .read_request      (read_request),
    .read_pair         (read_pair),
    .read_timestamp    (read_timestamp),
    .read_grant        (read_grant),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_ok           (read_ok)
  );

  // MEDIA CLOCK
  margam_media_clock u_media_clock (
    .clk               (clk_fabric),
    .rst_n             (rst_fabric_sync_n),
    .ptp_seconds       (ptp_seconds),
    .ptp_nanoseconds   (ptp_nanoseconds),
    .ptp_valid         (ptp_valid),
    .count             (fabric_count),
    .tick              (fabric_tick),
    .step              (fabric_step),
    .valid             (fabric_valid),
    .rbus_valid        (rbus_valid),
    .rbus_write        (rbus_write),
    .rbus_addr         (rbus_addr),
    .rbus_wdata        (rbus_wdata),
    .rbus_ack          (media_ack),
    .rbus_rdata        (media_rdata),
    .rbus_err          (media_err),
    .event_step        (event_step),
    .event_ptp_invalid (event_ptp_invalid)
  );

  margam_tick_crossing u_tick_crossing (
    .fabric_clk   (clk_fabric),
    .fabric_rst_n (rst_xf_n),
    .count        (fabric_count),
    .tick         (fabric_tick),
    .step         (fabric_step),
    .valid        (fabric_valid),
    .video_clk    (clk_video),
    .video_rst_n  (rst_xv_n),
    .media_count  (media_count),
    .media_tick   (media_tick),
    .media_step   (media_step),
    .media_valid  (media_valid)
  );

  // LINK CONFIGURATION
  logic [LINKS-1:0]     link_cs_from_payload;
  logic [LINKS*6-1:0]   link_offset;
  logic [LINKS*40-1:0]  link_map;
  logic [LINKS*192-1:0] link_channel_status;
  logic [LINKS-1:0]     link_silence;
  logic [LINKS-1:0]     link_missed;
  logic [LINKS-1:0]     link_cut;
  logic [LINKS-1:0]     link_sent;
  logic [LINKS-1:0]     link_locked;
  logic [LINKS-1:0]     link_interlaced;
  logic [LINKS*12-1:0]  link_line_words;

  margam_config_bridge u_config_bridge (
    .fabric_clk           (clk_fabric),
    .fabric_rst_n         (rst_fabric_sync_n),
    .fabric_xrst_n        (rst_xf_n),
    .rbus_valid           (rbus_valid),
    .rbus_write           (rbus_write),
    .rbus_addr            (rbus_addr),
    .rbus_wdata           (rbus_wdata),
    .rbus_ack             (bridge_ack),
    .rbus_rdata           (bridge_rdata),
    .rbus_err             (bridge_err),
    .video_ready          (video_ready),
    .video_clk            (clk_video),
    .video_rst_n          (rst_xv_n),
    .link_enable          (link_enable),
    .link_cs_from_payload (link_cs_from_payload),
    .link_offset          (link_offset),
    .link_map             (link_map),
    .link_channel_status  (link_channel_status),
    .window_offset        (window_offset),
    .link_configured      (link_configured),
    .link_silence         (link_silence),
    .link_missed          (link_missed),
    .link_cut             (link_cut),
    .link_sent            (link_sent),
    .link_locked          (link_locked),
    .link_interlaced      (link_interlaced),
    .link_line_words      (link_line_words),
    .window_dropped       (window_dropped)
  );

  // BUILDER TO INSERTER
  logic [LINKS-1:0] link_clk;
  logic [LINKS-1:0] builder_busy;
  logic [LINKS-1:0] line_eav;
  logic [10:0]      line_number [LINKS];
  logic [LINKS-1:0] line_locked;
  logic [LINKS-1:0] line_interlaced;
  logic [LINKS-1:0] word_step;
  logic [LINKS-1:0] c_open;
  logic [LINKS-1:0] c_cut;
  logic [LINKS-1:0] c_done;
  logic [LINKS-1:0] y_open;
  logic [LINKS-1:0] y_cut;
  logic [LINKS-1:0] y_done;
  logic [LINKS-1:0] c_offer;
  logic [4:0]       c_length [LINKS];
  logic [9:0]       c_word [LINKS];
  logic [LINKS-1:0] y_offer;
  logic [4:0]       y_length [LINKS];
  logic [9:0]       y_word [LINKS];

  // Link instances are written out so that each keeps its own name in the netlist
  // LINK 0
  margam_clock_gate u_link0_gate (
    .clk         (clk_video),
    .enable      (link_enable[0] | builder_busy[0]),
    .test_enable (scan_enable),
    .gclk        (link_clk[0])
  );

  margam_builder u_builder0 (
    .clk             (link_clk[0]),
    .ungated_clk     (clk_video),
    .rst_n           (rst_video_sync_n),
    .enable          (link_enable[0]),
    .cs_from_payload (link_cs_from_payload[0]),
    .offset          (link_offset[5:0]),
    .map             (link_map[39:0]),
    .channel_status  (link_channel_status[191:0]),
    .media_count     (media_count),
    .media_tick      (media_tick),
    .media_step      (media_step),
    .media_valid     (media_valid),
    .read_request    (read_request[0]),
    .read_pair       (read_pair[4:0]),
    .read_timestamp  (read_timestamp[31:0]),
    .read_grant      (read_grant[0]),
    .read_valid      (read_valid[0]),
    .read_data       (read_data[63:0]),
    .read_ok         (read_ok[1:0]),
    .line_eav        (line_eav[0]),
    .line_number     (line_number[0]),
    .line_locked     (line_locked[0]),
    .line_interlaced (line_interlaced[0]),
    .word_step       (word_step[0]),
    .c_open          (c_open[0]),
    .c_cut           (c_cut[0]),
    .c_done          (c_done[0]),
    .y_open          (y_open[0]),
    .y_cut           (y_cut[0]),
    .y_done          (y_done[0]),
    .c_offer         (c_offer[0]),
    .c_length        (c_length[0]),
    .c_word          (c_word[0]),
    .y_offer         (y_offer[0]),
    .y_length        (y_length[0]),
    .y_word          (y_word[0]),
    .busy            (builder_busy[0]),
    .silence         (link_silence[0]),
    .missed          (link_missed[0]),
    .sent            (link_sent[0])
  );

  margam_inserter u_inserter0 (
    .clk             (clk_video),
    .rst_n           (rst_video_sync_n),
    .vin_data        (vin0_data),
    .vin_valid       (vin0_valid),
    .vout_data       (vout0_data),
    .vout_valid      (vout0_valid),
    .line_eav        (line_eav[0]),
    .line_number     (line_number[0]),
    .line_locked     (line_locked[0]),
    .line_interlaced (line_interlaced[0]),
    .word_step       (word_step[0]),
    .c_open          (c_open[0]),
    .c_cut           (c_cut[0]),
    .c_done          (c_done[0]),
    .y_open          (y_open[0]),
    .y_cut           (y_cut[0]),
    .y_done          (y_done[0]),
    .c_offer         (c_offer[0]),
    .c_length        (c_length[0]),
    .c_word          (c_word[0]),
    .y_offer         (y_offer[0]),
    .y_length        (y_length[0]),
    .y_word          (y_word[0]),
    .cut             (link_cut[0]),
    .locked          (link_locked[0]),
    .interlaced      (link_interlaced[0]),
    .line_words      (link_line_words[11:0])
  );

  // LINK 1
  margam_clock_gate u_link1_gate (
    .clk         (clk_video),
    .enable      (link_enable[1] | builder_busy[1]),
    .test_enable (scan_enable),
    .gclk        (link_clk[1])
  );

  margam_builder u_builder1 (
    .clk             (link_clk[1]),
    .ungated_clk     (clk_video),
    .rst_n           (rst_video_sync_n),
    .enable          (link_enable[1]),
    .cs_from_payload (link_cs_from_payload[1]),
    .offset          (link_offset[11:6]),
    .map             (link_map[79:40]),
    .channel_status  (link_channel_status[383:192]),
    .media_count     (media_count),
    .media_tick      (media_tick),
    .media_step      (media_step),
    .media_valid     (media_valid),
    .read_request    (read_request[1]),
    .read_pair       (read_pair[9:5]),
    .read_timestamp  (read_timestamp[63:32]),
    .read_grant      (read_grant[1]),
    .read_valid      (read_valid[1]),
    .read_data       (read_data[127:64]),
    .read_ok         (read_ok[3:2]),
    .line_eav        (line_eav[1]),
    .line_number     (line_number[1]),
    .line_locked     (line_locked[1]),
    .line_interlaced (line_interlaced[1]),
    .word_step       (word_step[1]),
    .c_open          (c_open[1]),
    .c_cut           (c_cut[1]),
    .c_done          (c_done[1]),
    .y_open          (y_open[1]),
    .y_cut           (y_cut[1]),
    .y_done          (y_done[1]),
    .c_offer         (c_offer[1]),
    .c_length        (c_length[1]),
    .c_word          (c_word[1]),
    .y_offer         (y_offer[1]),
    .y_length        (y_length[1]),
    .y_word          (y_word[1]),
    .busy            (builder_busy[1]),
    .silence         (link_silence[1]),
    .missed          (link_missed[1]),
    .sent            (link_sent[1])
  );

  margam_inserter u_inserter1 (
    .clk             (clk_video),
    .rst_n           (rst_video_sync_n),
    .vin_data        (vin1_data),
    .vin_valid       (vin1_valid),
    .vout_data       (vout1_data),
    .vout_valid      (vout1_valid),
    .line_eav        (line_eav[1]),
    .line_number     (line_number[1]),
    .line_locked     (line_locked[1]),
    .line_interlaced (line_interlaced[1]),
    .word_step       (word_step[1]),
    .c_open          (c_open[1]),
    .c_cut           (c_cut[1]),
    .c_done          (c_done[1]),
    .y_open          (y_open[1]),
    .y_cut           (y_cut[1]),
    .y_done          (y_done[1]),
    .c_offer         (c_offer[1]),
    .c_length        (c_length[1]),
    .c_word          (c_word[1]),
    .y_offer         (y_offer[1]),
    .y_length        (y_length[1]),
    .y_word          (y_word[1]),
    .cut             (link_cut[1]),
    .locked          (link_locked[1]),
    .interlaced      (link_interlaced[1]),
    .line_words      (link_line_words[23:12])
  );

  // LINK 2
  margam_clock_gate u_link2_gate (
    .clk         (clk_video),
    .enable      (link_enable[2] | builder_busy[2]),
    .test_enable (scan_enable),
    .gclk        (link_clk[2])
  );

  margam_builder u_builder2 (
    .clk             (link_clk[2]),
    .ungated_clk     (clk_video),
    .rst_n           (rst_video_sync_n),
    .enable          (link_enable[2]),
    .cs_from_payload (link_cs_from_payload[2]),
    .offset          (link_offset[17:12]),
    .map             (link_map[119:80]),
    .channel_status  (link_channel_status[575:384]),
    .media_count     (media_count),
    .media_tick      (media_tick),
    .media_step      (media_step),
    .media_valid     (media_valid),
    .read_request    (read_request[2]),
    .read_pair       (read_pair[14:10]),
    .read_timestamp  (read_timestamp[95:64]),
    .read_grant      (read_grant[2]),
    .read_valid      (read_valid[2]),
    .read_data       (read_data[191:128]),
    .read_ok         (read_ok[5:4]),
    .line_eav        (line_eav[2]),
    .line_number     (line_number[2]),
    .line_locked     (line_locked[2]),
    .line_interlaced (line_interlaced[2]),
    .word_step       (word_step[2]),
    .c_open          (c_open[2]),
    .c_cut           (c_cut[2]),
    .c_done          (c_done[2]),
    .y_open          (y_open[2]),
    .y_cut           (y_cut[2]),
    .y_done          (y_done[2]),
    .c_offer         (c_offer[2]),
    .c_length        (c_length[2]),
    .c_word          (c_word[2]),
    .y_offer         (y_offer[2]),
    .y_length        (y_length[2]),
    .y_word          (y_word[2]),
    .busy            (builder_busy[2]),
    .silence         (link_silence[2]),
    .missed          (link_missed[2]),
    .sent            (link_sent[2])
  );

  margam_inserter u_inserter2 (
    .clk             (clk_video),
    .rst_n           (rst_video_sync_n),
    .vin_data        (vin2_data),
    .vin_valid       (vin2_valid),
    .vout_data       (vout2_data),
    .vout_valid      (vout2_valid),
    .line_eav        (line_eav[2]),
    .line_number     (line_number[2]),
    .line_locked     (line_locked[2]),
    .line_interlaced (line_interlaced[2]),
    .word_step       (word_step[2]),
    .c_open          (c_open[2]),
    .c_cut           (c_cut[2]),
    .c_done          (c_done[2]),
    .y_open          (y_open[2]),
    .y_cut           (y_cut[2]),
    .y_done          (y_done[2]),
    .c_offer         (c_offer[2]),
    .c_length        (c_length[2]),
    .c_word          (c_word[2]),
    .y_offer         (y_offer[2]),
    .y_length        (y_length[2]),
    .y_word          (y_word[2]),
    .cut             (link_cut[2]),
    .locked          (link_locked[2]),
    .interlaced      (link_interlaced[2]),
    .line_words      (link_line_words[35:24])
  );

  // LINK 3
  margam_clock_gate u_link3_gate (
    .clk         (clk_video),
    .enable      (link_enable[3] | builder_busy[3]),
    .test_enable (scan_enable),
    .gclk        (link_clk[3])
  );

  margam_builder u_builder3 (
    .clk             (link_clk[3]),
    .ungated_clk     (clk_video),
    .rst_n           (rst_video_sync_n),
    .enable          (link_enable[3]),
    .cs_from_payload (link_cs_from_payload[3]),
    .offset          (link_offset[23:18]),
    .map             (link_map[159:120]),
    .channel_status  (link_channel_status[767:576]),
    .media_count     (media_count),
    .media_tick      (media_tick),
    .media_step      (media_step),
    .media_valid     (media_valid),
    .read_request    (read_request[3]),
    .read_pair       (read_pair[19:15]),
    .read_timestamp  (read_timestamp[127:96]),
    .read_grant      (read_grant[3]),
    .read_valid      (read_valid[3]),
    .read_data       (read_data[255:192]),
    .read_ok         (read_ok[7:6]),
    .line_eav        (line_eav[3]),
    .line_number     (line_number[3]),
    .line_locked     (line_locked[3]),
    .line_interlaced (line_interlaced[3]),
    .word_step       (word_step[3]),
    .c_open          (c_open[3]),
    .c_cut           (c_cut[3]),
    .c_done          (c_done[3]),
    .y_open          (y_open[3]),
    .y_cut           (y_cut[3]),
    .y_done          (y_done[3]),
    .c_offer         (c_offer[3]),
    .c_length        (c_length[3]),
    .c_word          (c_word[3]),
    .y_offer         (y_offer[3]),
    .y_length        (y_length[3]),
    .y_word          (y_word[3]),
    .busy            (builder_busy[3]),
    .silence         (link_silence[3]),
    .missed          (link_missed[3]),
    .sent            (link_sent[3])
  );

  margam_inserter u_inserter3 (
    .clk             (clk_video),
    .rst_n           (rst_video_sync_n),
    .vin_data        (vin3_data),
    .vin_valid       (vin3_valid),
    .vout_data       (vout3_data),
    .vout_valid      (vout3_valid),
    .line_eav        (line_eav[3]),
    .line_number     (line_number[3]),
    .line_locked     (line_locked[3]),
    .line_interlaced (line_interlaced[3]),
    .word_step       (word_step[3]),
    .c_open          (c_open[3]),
    .c_cut           (c_cut[3]),
    .c_done          (c_done[3]),
    .y_open          (y_open[3]),
    .y_cut           (y_cut[3]),
    .y_done          (y_done[3]),
    .c_offer         (c_offer[3]),
    .c_length        (c_length[3]),
    .c_word          (c_word[3]),
    .y_offer         (y_offer[3]),
    .y_length        (y_length[3]),
    .y_word          (y_word[3]),
    .cut             (link_cut[3]),
    .locked          (link_locked[3]),
    .interlaced      (link_interlaced[3]),
    .line_words      (link_line_words[47:36])
  );

endmodule
