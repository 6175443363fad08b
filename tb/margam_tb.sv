`timescale 1ns / 1ps

module margam_tb;

  import margam_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CAPS = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] FRAMES_ACCEPTED = 12'h020;
  localparam logic [11:0] FRAMES_UNMATCHED = 12'h024;
  localparam logic [11:0] FRAMES_MALFORMED = 12'h028;
  localparam logic [11:0] FRAMES_ERRORED = 12'h02C;
  localparam logic [11:0] SSRC_MISMATCH = 12'h030;
  localparam logic [11:0] SEQ_GAP = 12'h034;
  localparam logic [11:0] SEQ_DUPLICATE = 12'h038;
  localparam logic [11:0] SEQ_LATE = 12'h03C;
  localparam logic [11:0] FIFO_OVERFLOW = 12'h040;
  localparam logic [11:0] MEDIA_COUNT = 12'h048;
  localparam logic [11:0] MEDIA_STEPS = 12'h04C;
  localparam logic [11:0] WINDOW_DROPPED = 12'h400;

  localparam logic [11:0] FLOW_CONTROL = 12'h000;
  localparam logic [11:0] FLOW_ADDRESS = 12'h004;
  localparam logic [11:0] FLOW_PORT = 12'h008;
  localparam logic [11:0] FLOW_SSRC = 12'h00C;
  localparam logic [11:0] FLOW_STATE = 12'h010;

  localparam logic [11:0] LINK_CONTROL = 12'h000;
  localparam logic [11:0] LINK_MAP0 = 12'h004;
  localparam logic [11:0] LINK_MAP1 = 12'h008;
  localparam logic [11:0] LINK_CS0 = 12'h020;
  localparam logic [11:0] LINK_SILENCE = 12'h040;
  localparam logic [11:0] LINK_MISSED = 12'h044;
  localparam logic [11:0] LINK_CUT = 12'h048;
  localparam logic [11:0] LINK_SENT = 12'h04C;
  localparam logic [11:0] LINK_VIDEO = 12'h050;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [11:0] flow_register(int flow, logic [11:0] offset);
    return 12'h100 + 12'(flow * 32) + offset;
  endfunction

  function automatic logic [11:0] link_register(int link, logic [11:0] offset);
    return 12'h200 + 12'(link * 128) + offset;
  endfunction

  // CLOCKS
  real video_period = 6.734;
  real fabric_period = 8.0;
  logic clk_video = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", video_period));
    forever #(video_period / 2.0) clk_video = ~clk_video;
  end

  initial begin
    #1.3;
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  // DUT
  logic rst_video_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [19:0] vin_data [4];
  logic vin_valid [4];
  logic [19:0] vout_data [4];
  logic vout_valid [4];
  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic [47:0] ptp_seconds;
  logic [29:0] ptp_nanoseconds;
  logic ptp_valid;
  logic irq;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  margam_aemb dut (
    .clk_video       (clk_video),
    .rst_video_n     (rst_video_n),
    .vin0_data       (vin_data[0]),
    .vin0_valid      (vin_valid[0]),
    .vin1_data       (vin_data[1]),
    .vin1_valid      (vin_valid[1]),
    .vin2_data       (vin_data[2]),
    .vin2_valid      (vin_valid[2]),
    .vin3_data       (vin_data[3]),
    .vin3_valid      (vin_valid[3]),
    .vout0_data      (vout_data[0]),
    .vout0_valid     (vout_valid[0]),
    .vout1_data      (vout_data[1]),
    .vout1_valid     (vout_valid[1]),
    .vout2_data      (vout_data[2]),
    .vout2_valid     (vout_valid[2]),
    .vout3_data      (vout_data[3]),
    .vout3_valid     (vout_valid[3]),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .ptp_seconds     (ptp_seconds),
    .ptp_nanoseconds (ptp_nanoseconds),
    .ptp_valid       (ptp_valid),
    .irq             (irq),
    .scan_mode       (scan_mode),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH COMPONENTS
  margam_scoreboard u_scoreboard ();

  margam_ptp_source u_ptp (
    .clk             (clk_fabric),
    .ptp_seconds     (ptp_seconds),
    .ptp_nanoseconds (ptp_nanoseconds),
    .ptp_valid       (ptp_valid)
  );

  margam_axil_driver u_axil (
    .clk     (clk_fabric),
    .rst_n   (rst_fabric_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  margam_axil_monitor u_axil_monitor (
    .clk     (clk_fabric),
    .rst_n   (rst_fabric_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  margam_axis_driver u_axis (
    .clk    (clk_fabric),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  margam_axis_monitor u_axis_monitor (
    .clk    (clk_fabric),
    .rst_n  (rst_fabric_n),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  margam_flow_source u_flows (
    .clk (clk_fabric)
  );

  for (genvar link = 0; link < 4; link++) begin : g_link
    bit free_c;
    bit free_y;
    bit eav;
    bit has_trs;
    int line_index;
    int line_number;
    int cycles_per_word;

    margam_sdi_source #(.LINK(link)) u_source (
      .clk             (clk_video),
      .data            (vin_data[link]),
      .valid           (vin_valid[link]),
      .free_c          (free_c),
      .free_y          (free_y),
      .eav             (eav),
      .has_trs         (has_trs),
      .line_index      (line_index),
      .line_number     (line_number),
      .cycles_per_word (cycles_per_word)
    );

    margam_sdi_sink #(.LINK(link)) u_sink (
      .clk                (clk_video),
      .rst_n              (rst_video_n),
      .in_data            (vin_data[link]),
      .in_valid           (vin_valid[link]),
      .in_free_c          (free_c),
      .in_free_y          (free_y),
      .in_eav             (eav),
      .in_has_trs         (has_trs),
      .in_line_index      (line_index),
      .in_line_number     (line_number),
      .in_cycles_per_word (cycles_per_word),
      .interlaced         (u_source.interlaced),
      .out_data           (vout_data[link]),
      .out_valid          (vout_valid[link])
    );
  end

  // LINK ACCESS
  // Generate blocks take constant indices only, so each link is spelled out.
  function automatic void source_start(int link, int first_line, bit interlaced, int words, bit half);
    case (link)
      0: g_link[0].u_source.start(first_line, interlaced, words, half);
      1: g_link[1].u_source.start(first_line, interlaced, words, half);
      2: g_link[2].u_source.start(first_line, interlaced, words, half);
      default: g_link[3].u_source.start(first_line, interlaced, words, half);
    endcase
  endfunction

  function automatic void source_enable(int link, bit on);
    case (link)
      0: g_link[0].u_source.enabled = on;
      1: g_link[1].u_source.enabled = on;
      2: g_link[2].u_source.enabled = on;
      default: g_link[3].u_source.enabled = on;
    endcase
  endfunction

  function automatic void source_existing(int link, int c_first, int c_second, int y_first, int y_second,
                                          int gap, int every);
    case (link)
      0: begin
        g_link[0].u_source.c_existing_dc = '{c_first, c_second};
        g_link[0].u_source.y_existing_dc = '{y_first, y_second};
        g_link[0].u_source.existing_gap = gap;
        g_link[0].u_source.existing_every = every;
      end
      1: begin
        g_link[1].u_source.c_existing_dc = '{c_first, c_second};
        g_link[1].u_source.y_existing_dc = '{y_first, y_second};
        g_link[1].u_source.existing_gap = gap;
        g_link[1].u_source.existing_every = every;
      end
      2: begin
        g_link[2].u_source.c_existing_dc = '{c_first, c_second};
        g_link[2].u_source.y_existing_dc = '{y_first, y_second};
        g_link[2].u_source.existing_gap = gap;
        g_link[2].u_source.existing_every = every;
      end
      default: begin
        g_link[3].u_source.c_existing_dc = '{c_first, c_second};
        g_link[3].u_source.y_existing_dc = '{y_first, y_second};
        g_link[3].u_source.existing_gap = gap;
        g_link[3].u_source.existing_every = every;
      end
    endcase
  endfunction

  function automatic void source_override(int link, int from, int to, int dc, int count = 1);
    case (link)
      0: begin
        g_link[0].u_source.override_from = from;
        g_link[0].u_source.override_to = to;
        g_link[0].u_source.override_dc = dc;
        g_link[0].u_source.override_count = count;
      end
      1: begin
        g_link[1].u_source.override_from = from;
        g_link[1].u_source.override_to = to;
        g_link[1].u_source.override_dc = dc;
        g_link[1].u_source.override_count = count;
      end
      2: begin
        g_link[2].u_source.override_from = from;
        g_link[2].u_source.override_to = to;
        g_link[2].u_source.override_dc = dc;
        g_link[2].u_source.override_count = count;
      end
      default: begin
        g_link[3].u_source.override_from = from;
        g_link[3].u_source.override_to = to;
        g_link[3].u_source.override_dc = dc;
        g_link[3].u_source.override_count = count;
      end
    endcase
  endfunction

  function automatic void source_change(int link, int length_at, int words, int trs_from, int trs_to);
    case (link)
      0: begin
        g_link[0].u_source.change_at_line = length_at;
        g_link[0].u_source.next_words_per_line = words;
        g_link[0].u_source.trs_loss_from = trs_from;
        g_link[0].u_source.trs_loss_to = trs_to;
      end
      1: begin
        g_link[1].u_source.change_at_line = length_at;
        g_link[1].u_source.next_words_per_line = words;
        g_link[1].u_source.trs_loss_from = trs_from;
        g_link[1].u_source.trs_loss_to = trs_to;
      end
      2: begin
        g_link[2].u_source.change_at_line = length_at;
        g_link[2].u_source.next_words_per_line = words;
        g_link[2].u_source.trs_loss_from = trs_from;
        g_link[2].u_source.trs_loss_to = trs_to;
      end
      default: begin
        g_link[3].u_source.change_at_line = length_at;
        g_link[3].u_source.next_words_per_line = words;
        g_link[3].u_source.trs_loss_from = trs_from;
        g_link[3].u_source.trs_loss_to = trs_to;
      end
    endcase
  endfunction

  function automatic void source_jump(int link, int at, int to);
    case (link)
      0: begin
        g_link[0].u_source.jump_at_line = at;
        g_link[0].u_source.jump_to = to;
      end
      1: begin
        g_link[1].u_source.jump_at_line = at;
        g_link[1].u_source.jump_to = to;
      end
      2: begin
        g_link[2].u_source.jump_at_line = at;
        g_link[2].u_source.jump_to = to;
      end
      default: begin
        g_link[3].u_source.jump_at_line = at;
        g_link[3].u_source.jump_to = to;
      end
    endcase
  endfunction

  function automatic void source_pause(int link, int at, bit hold);
    case (link)
      0: begin
        g_link[0].u_source.pause_at_index = at;
        g_link[0].u_source.pause_hold = hold;
      end
      1: begin
        g_link[1].u_source.pause_at_index = at;
        g_link[1].u_source.pause_hold = hold;
      end
      2: begin
        g_link[2].u_source.pause_at_index = at;
        g_link[2].u_source.pause_hold = hold;
      end
      default: begin
        g_link[3].u_source.pause_at_index = at;
        g_link[3].u_source.pause_hold = hold;
      end
    endcase
  endfunction

  function automatic int source_line(int link);
    case (link)
      0: return g_link[0].u_source.index;
      1: return g_link[1].u_source.index;
      2: return g_link[2].u_source.index;
      default: return g_link[3].u_source.index;
    endcase
  endfunction

  // Words sent since the source started, for lines of equal length
  function automatic int source_word(int link);
    case (link)
      0: return g_link[0].u_source.index * g_link[0].u_source.line_words + g_link[0].u_source.position;
      1: return g_link[1].u_source.index * g_link[1].u_source.line_words + g_link[1].u_source.position;
      2: return g_link[2].u_source.index * g_link[2].u_source.line_words + g_link[2].u_source.position;
      default: return g_link[3].u_source.index * g_link[3].u_source.line_words + g_link[3].u_source.position;
    endcase
  endfunction

  function automatic void sink_restart(int link, bit numbering);
    case (link)
      0: g_link[0].u_sink.restart(numbering);
      1: g_link[1].u_sink.restart(numbering);
      2: g_link[2].u_sink.restart(numbering);
      default: g_link[3].u_sink.restart(numbering);
    endcase
  endfunction

  function automatic int sink_releases_checked(int link);
    case (link)
      0: return g_link[0].u_sink.releases_checked;
      1: return g_link[1].u_sink.releases_checked;
      2: return g_link[2].u_sink.releases_checked;
      default: return g_link[3].u_sink.releases_checked;
    endcase
  endfunction

  typedef struct {
    int latency;
    longint passed;
    longint changed;
    int data_packets;
    int control_packets;
    int resent;
    int cuts;
    int unknown;
    int skipped;
    longint lag_min;
    longint lag_max;
    int silent;
    int doubled;
  } sink_results_t;

  function automatic sink_results_t sink_results(int link);
    sink_results_t results;
    case (link)
      0: results = '{g_link[0].u_sink.latency, g_link[0].u_sink.words_passed, g_link[0].u_sink.words_changed,
                     g_link[0].u_sink.data_packets, g_link[0].u_sink.control_packets,
                     g_link[0].u_sink.resent_packets, g_link[0].u_sink.cut_packets,
                     g_link[0].u_sink.unknown_instants, g_link[0].u_sink.skipped_instants,
                     g_link[0].u_sink.lag_min, g_link[0].u_sink.lag_max,
                     g_link[0].u_sink.silent_samples, g_link[0].u_sink.doubled_packets};
      1: results = '{g_link[1].u_sink.latency, g_link[1].u_sink.words_passed, g_link[1].u_sink.words_changed,
                     g_link[1].u_sink.data_packets, g_link[1].u_sink.control_packets,
                     g_link[1].u_sink.resent_packets, g_link[1].u_sink.cut_packets,
                     g_link[1].u_sink.unknown_instants, g_link[1].u_sink.skipped_instants,
                     g_link[1].u_sink.lag_min, g_link[1].u_sink.lag_max,
                     g_link[1].u_sink.silent_samples, g_link[1].u_sink.doubled_packets};
      2: results = '{g_link[2].u_sink.latency, g_link[2].u_sink.words_passed, g_link[2].u_sink.words_changed,
                     g_link[2].u_sink.data_packets, g_link[2].u_sink.control_packets,
                     g_link[2].u_sink.resent_packets, g_link[2].u_sink.cut_packets,
                     g_link[2].u_sink.unknown_instants, g_link[2].u_sink.skipped_instants,
                     g_link[2].u_sink.lag_min, g_link[2].u_sink.lag_max,
                     g_link[2].u_sink.silent_samples, g_link[2].u_sink.doubled_packets};
      default: results = '{g_link[3].u_sink.latency, g_link[3].u_sink.words_passed,
                           g_link[3].u_sink.words_changed, g_link[3].u_sink.data_packets,
                           g_link[3].u_sink.control_packets, g_link[3].u_sink.resent_packets,
                           g_link[3].u_sink.cut_packets, g_link[3].u_sink.unknown_instants,
                           g_link[3].u_sink.skipped_instants, g_link[3].u_sink.lag_min, g_link[3].u_sink.lag_max,
                           g_link[3].u_sink.silent_samples, g_link[3].u_sink.doubled_packets};
    endcase
    return results;
  endfunction

  // Whether a sink has seen every group of its link end on one instant
  function automatic bit sink_groups_level(int link);
    logic [31:0] instant [4];
    bit known [4];
    case (link)
      0: begin
        instant = g_link[0].u_sink.last_instant;
        known = g_link[0].u_sink.last_known;
      end
      1: begin
        instant = g_link[1].u_sink.last_instant;
        known = g_link[1].u_sink.last_known;
      end
      2: begin
        instant = g_link[2].u_sink.last_instant;
        known = g_link[2].u_sink.last_known;
      end
      default: begin
        instant = g_link[3].u_sink.last_instant;
        known = g_link[3].u_sink.last_known;
      end
    endcase
    for (int group = 1; group < 4; group++)
      if (!known[group] || instant[group] != instant[0])
        return 1'b0;
    return known[0];
  endfunction

  // Control packets whose RATE and CS words a sink compared, by group
  function automatic int sink_control_checked(int link, int group, bit checksum);
    case (link)
      0: return checksum ? g_link[0].u_sink.checksum_checked[group] : g_link[0].u_sink.rate_checked[group];
      1: return checksum ? g_link[1].u_sink.checksum_checked[group] : g_link[1].u_sink.rate_checked[group];
      2: return checksum ? g_link[2].u_sink.checksum_checked[group] : g_link[2].u_sink.rate_checked[group];
      default: return checksum ? g_link[3].u_sink.checksum_checked[group] : g_link[3].u_sink.rate_checked[group];
    endcase
  endfunction

  // KNOWN-ANSWER VECTORS
  // Every value of a file lands in one entry; the all-ones pattern marks the end. The files are
  // read from tests/cases, or from the folder that +cases names, which a patched copy of the
  // project uses for its own vectors.
  logic [51:0] vectors [16384];
  string cases = "tests/cases";

  function automatic int load_vectors(string path, int columns);
    int handle;
    int entries;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("vector file %s is missing", path));
      return 0;
    end
    $fclose(handle);
    for (int i = 0; i < 16384; i++)
      vectors[i] = '1;
    $readmemh(path, vectors);
    entries = 0;
    while (entries < 16384 && vectors[entries] != '1)
      entries++;
    if (entries == 0 || entries % columns != 0)
      report_error($sformatf("vector file %s holds %0d values, not rows of %0d", path, entries, columns));
    return entries / columns;
  endfunction

  function automatic void check_known_answers();
    int rows;
    int at;
    sample_t samples [4];
    sample_t decoded [4];
    logic [9:0] words [];
    logic [9:0] vector_words [];
    logic [31:0] subframe;
    int group;
    int dbn;
    int phase;
    bit mpf;
    int failures;

    // data packets: group dbn clk mpf subframe x4 word x31
    failures = 0;
    rows = load_vectors({cases, "/st299_data_packets.hex"}, 39);
    if (rows > 0 && rows < 16)
      report_error("fewer than 16 data packet vectors");
    for (int row = 0; row < rows; row++) begin
      at = row * 39;
      for (int channel = 0; channel < 4; channel++) begin
        subframe = 32'(vectors[at + 4 + channel]);
        samples[channel] = make_sample(subframe[31:8], subframe[0], subframe[1], subframe[2],
                                       subframe[3] && channel % 2 == 0);
      end
      encode_data_packet(int'(vectors[at]), int'(vectors[at + 1]), int'(vectors[at + 2]), vectors[at + 3][0],
                         samples, words);
      vector_words = new[DATA_PACKET_WORDS];
      for (int i = 0; i < DATA_PACKET_WORDS; i++) begin
        vector_words[i] = 10'(vectors[at + 8 + i]);
        if (words[i] != vector_words[i])
          failures++;
      end
      decode_data_packet(vector_words, group, dbn, phase, mpf, decoded);
      if (group != int'(vectors[at]) || dbn != int'(vectors[at + 1]) || phase != int'(vectors[at + 2]) ||
          mpf != vectors[at + 3][0] || decoded != samples)
        failures++;
    end
    if (failures > 0)
      report_error($sformatf("data packet encoder or decoder disagrees with %0d vector words", failures));

    // control packets: group word x18
    failures = 0;
    rows = load_vectors({cases, "/st299_control_packets.hex"}, 19);
    for (int row = 0; row < rows; row++) begin
      at = row * 19;
      encode_control_packet(int'(vectors[at]), words);
      for (int i = 0; i < CONTROL_PACKET_WORDS; i++)
        if (words[i] != 10'(vectors[at + 1 + i]))
          failures++;
    end
    if (failures > 0)
      report_error($sformatf("control packet encoder disagrees with %0d vector words", failures));

    // payload: format bytes timestamp subframe
    failures = 0;
    rows = load_vectors({cases, "/payload_vectors.hex"}, 4);
    for (int row = 0; row < rows; row++) begin
      at = row * 4;
      if (payload_subframe(int'(vectors[at]), 32'(vectors[at + 1]), 32'(vectors[at + 2])) != 32'(vectors[at + 3]))
        failures++;
    end
    if (failures > 0)
      report_error($sformatf("payload decode disagrees with %0d vectors", failures));

    // media count: seconds nanoseconds count next_instant
    failures = 0;
    rows = load_vectors({cases, "/media_count.hex"}, 4);
    for (int row = 0; row < rows; row++) begin
      at = row * 4;
      if (media_count(48'(vectors[at]), 30'(vectors[at + 1])) != 32'(vectors[at + 2]) ||
          next_instant_ns(30'(vectors[at + 1])) != 32'(vectors[at + 3]))
        failures++;
    end
    if (failures > 0)
      report_error($sformatf("media count disagrees with %0d vectors", failures));
  endfunction

  // SETTINGS OF THE RUN
  string test = "workload";
  int link_offsets [4] = '{10, 12, 14, 16};
  bit link_cs_alternating = 1'b0;     // LINK_CS bits 1, 0, 1, ... instead of random ones
  bit link_cs_payload [4] = '{1'b0, 1'b0, 1'b1, 1'b0};
  int watchdog_us = 3000;

  // MEDIA COUNT NOT VALID
  // The loss reaches the builders through the port register, the media clock and the tick
  // crossing, so a data packet may still open for a short while after it.
  bit media_invalid = 1'b1;           // no PTP yet
  time media_invalid_from = 0;

  function automatic void media_lost();
    media_invalid = 1'b1;
    media_invalid_from = $time + 256ns;
    u_flows.space_unknown_until = 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic bit data_forbidden(realtime opened);
    return media_invalid && opened >= real'(media_invalid_from);
  endfunction

  // RESETS
  task automatic fabric_cycles(int cycles);
    repeat (cycles)
      @(posedge clk_fabric);
  endtask

  task automatic video_cycles(int cycles);
    repeat (cycles)
      @(posedge clk_video);
  endtask

  // A reset or a media step loses every sample in flight. Those written well before it are
  // never played afterwards, and the settle time covers the recovery. Links kept strict still
  // have the line and CLK of every packet checked.
  task automatic losing_samples(time settle, bit keep_strict = 1'b0);
    realtime moment;
    moment = $realtime;
    u_scoreboard.forget_all();
    u_scoreboard.uncertain_until = $time + settle;
    if (!keep_strict)
      u_scoreboard.relax_all($time + settle);
    fork
      begin
        #2us;
        u_scoreboard.erase_before(moment - 5000.0);
      end
    join_none
  endtask

  // Apart from its first-cycle accesses, the video reset run releases rst_video_n 0.5 ns after a
  // clk_video edge, so that the sinks count the edges after it from a known point.
  bit release_after_video_edge = 1'b0;
  int video_releases = 0;
  int releases_unchecked [4] = '{0, 0, 0, 0};   // input stopped across the release

  // Either reset also holds every crossing, the packet FIFO and the video-side counters
  function automatic void assert_resets(bit video, bit fabric);
    note($sformatf("reset asserted, video %0d fabric %0d, count %0d", video, fabric, u_ptp.count));
    if (video)
      rst_video_n = 1'b0;
    if (fabric) begin
      rst_fabric_n = 1'b0;
      u_ptp.set_valid(1'b0);
      u_flows.parser_reset();
      media_lost();
      for (int link = 0; link < 4; link++)
        u_scoreboard.set_link(link, 1'b0, u_scoreboard.link_offset[link]);
    end
    u_flows.fifo_reset(1'b1);
    u_scoreboard.window_least = 0;
    u_scoreboard.window_most = 0;
  endfunction

  // The packet FIFO leaves reset only when both pins are high
  function automatic void release_resets(bit video, bit fabric);
    note($sformatf("reset released, video %0d fabric %0d, count %0d", video, fabric, u_ptp.count));
    if (video) begin
      rst_video_n = 1'b1;
      video_releases++;
      u_scoreboard.window_unsure(0, 2us);
    end
    if (fabric)
      rst_fabric_n = 1'b1;
    if (rst_video_n && rst_fabric_n)
      u_flows.fifo_reset(1'b0);
  endfunction

  task automatic pulse_reset(bit video, bit fabric, int cycles);
    losing_samples(80us);
    #($urandom % 7);
    assert_resets(video, fabric);
    fabric_cycles(cycles);
    if (video && release_after_video_edge)
      @(posedge clk_video);
    #0.5;
    release_resets(video, fabric);
    u_axis.send_flush();
  endtask

  // REGISTER ACCESS
  // Every write to an entry clears its sequence valid bit
  task automatic write_flow(int flow, logic [11:0] offset, logic [31:0] value);
    u_axil.write_ok(flow_register(flow, offset), value);
    u_flows.entry_written(flow, offset == FLOW_CONTROL ? value[0] : u_flows.entry_enabled[flow]);
  endtask

  task automatic configure_flow(int flow, bit enable);
    write_flow(flow, FLOW_ADDRESS, u_flows.address[flow]);
    write_flow(flow, FLOW_PORT, 32'(u_flows.port[flow]));
    write_flow(flow, FLOW_SSRC, u_flows.ssrc[flow]);
    write_flow(flow, FLOW_CONTROL, {10'd0, 6'(u_flows.channels[flow] - 1), 2'b00, 6'(u_flows.base[flow]), 5'd0,
                                    2'(u_flows.format[flow]), enable});
  endtask

  task automatic configure_flows();
    for (int flow = 0; flow < 8; flow++)
      configure_flow(flow, 1'b1);
  endtask

  function automatic int default_map(int link, int pair);
    return (5 * (8 * link + pair) + 3) % 32;
  endfunction

  // The link is disabled until the write, so its first packet after it has block number 1. A
  // disable reaches the builder through the bridge, so a packet may still open shortly after it.
  task automatic write_link_control(int link, bit enable);
    u_axil.write_ok(link_register(link, LINK_CONTROL),
                    {18'd0, 6'(link_offsets[link]), 6'd0, u_scoreboard.link_cs_payload[link], enable});
    note($sformatf("link %0d enable %0d written", link, enable));
    if (enable && !u_scoreboard.link_enabled[link])
      sink_restart(link, 1'b1);
    if (!enable)
      u_scoreboard.relax(link, $time + 2us);
    u_scoreboard.set_link(link, enable, link_offsets[link]);
  endtask

  task automatic configure_link(int link, bit enable);
    logic [31:0] map [2];
    logic [31:0] status;
    u_scoreboard.link_cs_payload[link] = link_cs_payload[link];
    map[0] = '0;
    map[1] = '0;
    for (int pair = 0; pair < 8; pair++) begin
      u_scoreboard.link_map[link][pair] = default_map(link, pair);
      map[pair / 4][8 * (pair % 4) +: 5] = 5'(default_map(link, pair));
    end
    u_axil.write_ok(link_register(link, LINK_MAP0), map[0]);
    u_axil.write_ok(link_register(link, LINK_MAP1), map[1]);
    for (int word = 0; word < 6; word++) begin
      status = link_cs_alternating ? 32'h5555_5555 : $urandom;
      for (int i = 0; i < 32; i++)
        u_scoreboard.link_cs[link][32 * word + i] = status[i];
      u_axil.write_ok(link_register(link, LINK_CS0 + 12'(4 * word)), status);
    end
    write_link_control(link, enable);
  endtask

  task automatic configure_links(bit enable);
    for (int link = 0; link < 4; link++)
      configure_link(link, enable);
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    u_axil.read_ok(address, value);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    u_axil.read_expect(address, expected, 32'hFFFF_FFFF, name);
  endtask

  task automatic expect_range(logic [11:0] address, int least, int most, string name);
    logic [31:0] value;
    read_value(address, value);
    if (int'(value) < least || int'(value) > most)
      report_error($sformatf("%s (0x%03h) read %0d, expected %0d to %0d", name, address, value, least, most));
  endtask

  task automatic expect_window_dropped(string when);
    expect_range(WINDOW_DROPPED, u_scoreboard.window_least, u_scoreboard.window_most,
                 {when, " WINDOW_DROPPED"});
  endtask

  task automatic check_caps();
    logic [31:0] caps;
    read_value(CAPS, caps);
    if (caps[3:0] != 4'd4 || caps[7:4] != 4'd8 || caps[14:8] != 7'd64 || caps[17:16] == 2'd0 ||
        caps[31:18] != '0 || caps[15] != 1'b0)
      report_error($sformatf("CAPS reads 0x%08h", caps));
    u_scoreboard.staging_depth = caps[17:16] == 2'd0 ? 1 : int'(caps[17:16]);
  endtask
  task automatic wait_media_valid();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_value(STATUS, status);
      if (status[0])
        return;
      fabric_cycles(20);
    end
    report_error("STATUS never showed a valid media count");
  endtask

  task automatic wait_video_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_value(STATUS, status);
      if (status[1])
        return;
      fabric_cycles(10);
    end
    report_error("STATUS never showed the video side ready");
  endtask

  task automatic wait_locked(int link);
    logic [31:0] video;
    logic [1:0] response;
    for (int poll = 0; poll < 300; poll++) begin
      u_axil.read(link_register(link, LINK_VIDEO), video, response);
      if (response == OKAY && video[0])
        return;
      fabric_cycles(100);
    end
    report_error($sformatf("link %0d never reported lock", link));
  endtask

  // Wait for a number of media instants
  task automatic wait_instants(int instants);
    logic [31:0] start;
    start = u_ptp.count;
    while (int'(u_ptp.count - start) < instants)
      @(posedge clk_fabric);
  endtask

  // FLOWS
  // Flows start twelve periods behind, as after a network delay, so that every link has samples
  // within a few periods.
  task automatic start_flows(int mask);
    logic [31:0] first;
    first = u_ptp.count - 32'd12;
    for (int flow = 0; flow < 8; flow++)
      if (mask[flow])
        u_flows.start(flow, first);
  endtask

  task automatic stop_flows();
    for (int flow = 0; flow < 8; flow++)
      u_flows.stop(flow);
  endtask

  // Middle of a media period, so that the unpacker sees the same count as the port
  task automatic wait_mid_count();
    logic [31:0] count;
    count = u_ptp.count;
    while (u_ptp.count == count)
      @(posedge clk_fabric);
    fabric_cycles(400);
  endtask

  task automatic wait_stream_idle();
    int waited;
    waited = 0;
    while (!u_axis.idle() && waited < 20000) begin
      @(posedge clk_fabric);
      waited++;
    end
    fabric_cycles(20);
  endtask

  // Waits for the DID word of a group's data packet at a link's output
  task automatic wait_data_packet(int link, int group);
    logic [9:0] words [4];
    for (int i = 0; i < 4; i++)
      words[i] = '0;
    do begin
      @(posedge clk_video);
      if (vout_valid[link]) begin
        for (int i = 0; i < 3; i++)
          words[i] = words[i + 1];
        words[3] = vout_data[link][19:10];
      end
    end while (!(words[0] == 10'h000 && words[1] == 10'h3FF && words[2] == 10'h3FF &&
                 words[3] == anc_word(data_did(group))));
  endtask

  // A forward step of whole periods to a point past an instant (negative: before it). The default
  // of 5 us keeps every instant clear of the 20 fabric cycles in which the media count aligns.
  task automatic step_media(int periods, int past = 5000);
    longint now;
    longint count;
    longint target;
    now = longint'(u_ptp.nanoseconds) + 8 + longint'(u_ptp.extra_ns);
    count = now * 48000 / 1000000000;
    target = ((count + periods) * 1000000000 + 47999) / 48000 + past;
    note($sformatf("media step of %0d ns", target - now));
    u_ptp.step(target - now);
  endtask

  // COMMON START
  // PTP becomes valid only once the links are configured, as at a real boot. The unpacker then
  // empties the whole window of the largest offset before the first sample.
  task automatic power_on(longint unsigned seconds, longint unsigned nanoseconds, bit video_later);
    u_ptp.set_time(seconds, nanoseconds);
    u_ptp.set_valid(1'b0);
    u_axis.make_filler(10);
    u_flows.fifo_reset(1'b1);
    fabric_cycles(12);
    #0.5;
    release_resets(1'b0, 1'b1);
    if (!video_later) begin
      video_cycles(3);
      #0.5;
      release_resets(1'b1, 1'b0);
    end
    fabric_cycles(4);
    u_axis.send_flush();
    check_caps();
  endtask

  task automatic ptp_lock();
    u_ptp.set_valid(1'b1);
    wait_media_valid();
    media_invalid = 1'b0;
    u_flows.space_unknown_until = $time + 30us;
  endtask

  task automatic start_links(bit interlaced, int words, bit half, int first_line);
    for (int link = 0; link < 4; link++)
      source_start(link, first_line, interlaced, words, half);
  endtask

  task automatic go_strict(int settle_lines_us);
    note($sformatf("strict checks in %0d us, count %0d", settle_lines_us, u_ptp.count));
    for (int link = 0; link < 4; link++) begin
      u_scoreboard.strict[link] = 1'b1;
      u_scoreboard.lenient_until[link] = $time + settle_lines_us * 1us;
    end
  endtask

  task automatic bring_up(bit interlaced, int words, bit half, int first_line);
    power_on(64'd1700000000, 64'd250000000 + 64'($urandom % 1000000), 1'b0);
    start_links(interlaced, words, half, first_line);
    expect_register(ID, 32'h4D414542, "ID");
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    fabric_cycles(400);
    start_flows(8'hFF);
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(20);
  endtask

  // CHECKS AT THE END
  // Every counted frame lands in exactly one of the final counters. The stream must be idle.
  task automatic check_parser_counters(string when);
    string names [COUNTERS] = '{"FRAMES_ACCEPTED", "FRAMES_UNMATCHED", "FRAMES_MALFORMED", "FRAMES_ERRORED",
                                "SSRC_MISMATCH", "SEQ_GAP", "SEQ_DUPLICATE", "SEQ_LATE", "FIFO_OVERFLOW"};
    logic [31:0] value;
    int total;
    total = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_value(FRAMES_ACCEPTED + 12'(4 * counter), value);
      if (int'(value) < u_flows.least[counter] || int'(value) > u_flows.most[counter])
        report_error($sformatf("%s %s read %0d, expected %0d to %0d", when, names[counter], value,
                               u_flows.least[counter], u_flows.most[counter]));
      if (counter != COUNT_GAP && counter != COUNT_LATE)
        total += int'(value);
    end
    if (total != u_flows.frames_counted)
      report_error($sformatf("%s: the parser counters hold %0d frames, %0d passed", when, total,
                             u_flows.frames_counted));
  endtask

  function automatic void expect_audio(int link, int at_least, string when);
    if (u_scoreboard.exact[link] < at_least)
      report_error($sformatf("%s: link %0d carried %0d checked samples, expected at least %0d", when, link,
                             u_scoreboard.exact[link], at_least));
  endfunction

  // Waits until every enabled link has played a set of checked samples, at most for the given
  // number of media periods
  task automatic expect_audio_resumes(int instants, string when);
    int earlier [4];
    bit resumed;
    for (int link = 0; link < 4; link++)
      earlier[link] = u_scoreboard.exact[link];
    for (int instant = 0; instant < instants; instant++) begin
      wait_instants(1);
      resumed = 1'b1;
      for (int link = 0; link < 4; link++)
        if (u_scoreboard.link_enabled[link] && u_scoreboard.exact[link] < earlier[link] + 16)
          resumed = 1'b0;
      if (resumed)
        break;
    end
    for (int link = 0; link < 4; link++)
      if (u_scoreboard.link_enabled[link])
        expect_audio(link, earlier[link] + 16, when);
  endtask

  // TEST: WORKLOAD
  task automatic run_workload();
    logic [31:0] sent;
    longint passed;
    longint changed;
    sink_results_t results;
    int latency;
    int control_checked;
    int control_least;

    u_flows.format[3] = FORMAT_AM824;
    bring_up(1'b0, 2200, 1'b0, 1100);
    u_axis.offered = 0;
    u_axis.accepted = 0;
    u_axis.fill = 1'b1;
    wait_instants(24);

    // figures over a quiet stream
    u_axis.fill = 1'b0;
    stop_flows();
    wait_stream_idle();
    for (int link = 0; link < 4; link++)
      write_link_control(link, 1'b0);
    video_cycles(2 * 2200 + 100);
    check_parser_counters("workload");
    expect_window_dropped("workload");
    passed = 0;
    changed = 0;
    latency = -1;
    for (int link = 0; link < 4; link++) begin
      results = sink_results(link);
      read_value(link_register(link, LINK_SENT), sent);
      if (sent != 32'(results.data_packets % 65536))
        report_error($sformatf("link %0d LINK_SENT %0d, sink saw %0d data packets", link, sent,
                               results.data_packets));
      expect_register(link_register(link, LINK_MISSED), 32'd0, $sformatf("link %0d LINK_MISSED", link));
      expect_register(link_register(link, LINK_CUT), 32'd0, $sformatf("link %0d LINK_CUT", link));
      expect_register(link_register(link, LINK_SILENCE), 32'(results.silent % 65536),
                      $sformatf("link %0d LINK_SILENCE", link));
      expect_audio(link, 12 * 16, "workload");
      passed += results.passed;
      changed += results.changed;
      if (latency < 0 || results.latency != latency)
        latency = latency < 0 ? results.latency : -2;
    end
    if (latency != VIDEO_LATENCY)
      report_error($sformatf("video latency measured %0d cycles", latency));

    $display("FIGURE ingress_accept_permille %0d", u_axis.offered == 0 ? 0 : (1000 * u_axis.accepted) / u_axis.offered);
    $display("FIGURE video_pass_permille %0d", passed + changed == 0 ? 0 : (1000 * passed) / (passed + changed));
    $display("FIGURE video_latency_cycles %0d", latency);
    $display("FIGURE embedded_channels %0d", u_scoreboard.channels_seen());
    $display("FIGURE rtp_flows %0d", u_scoreboard.flows_seen());

    // control packets compared, and the fewest for any one link, group and field
    control_checked = 0;
    control_least = -1;
    for (int link = 0; link < 4; link++)
      for (int group = 0; group < 4; group++) begin
        control_checked += sink_control_checked(link, group, 1'b0);
        for (int field = 0; field < 2; field++)
          if (control_least < 0 || sink_control_checked(link, group, field[0]) < control_least)
            control_least = sink_control_checked(link, group, field[0]);
      end
    $display("FIGURE control_packets_checked %0d", control_checked);
    $display("FIGURE control_checked_least %0d", control_least);
    if (u_scoreboard.channels_seen() != 64 || u_scoreboard.flows_seen() != 8)
      report_error("workload did not embed every channel of every flow");
  endtask

  // RESET SWEEP OVER A PACKET
  // A short frame crosses the parser, the packet FIFO and the unpacker. The reset starts in each
  // fabric cycle from its first beat until well after its last word has been unpacked, and the
  // parser counters and every later sample show whether the framing survived.
  task automatic sweep_packet_resets(bit video, bit fabric, string name);
    margam_frame frame;

    u_axis.fill = 1'b0;
    stop_flows();
    wait_stream_idle();
    u_flows.channels[0] = 2;
    configure_flow(0, 1'b1);
    if (fabric)
      ptp_lock();
    for (int delay = 0; delay < 40; delay++) begin
      frame = u_flows.make_frame(0, u_ptp.count - 32'd4, u_flows.sequence_number[0], u_flows.ssrc[0]);
      u_flows.sequence_number[0]++;
      u_axis.send(frame);
      while (!(s_axis_tvalid && u_axis.current == frame))
        @(posedge clk_fabric);
      fabric_cycles(delay);
      pulse_reset(video, fabric, 8);
      if (fabric) begin
        configure_flow(0, 1'b1);
        ptp_lock();
      end
      fabric_cycles(120);
    end
    wait_stream_idle();
    check_parser_counters({"after the ", name, " sweep over a packet"});

    // traffic recovers
    u_flows.channels[0] = 8;
    if (fabric) begin
      configure_flows();
      configure_links(1'b1);
    end else begin
      configure_flow(0, 1'b1);
    end
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    u_axis.fill = 1'b1;
    start_flows(8'hFF);
    expect_audio_resumes(16, {"after the ", name, " sweep"});
  endtask

  // With the media count valid again and every link still disabled, no builder may send.
  task automatic expect_idle_links(string when);
    int packets [4];
    logic [31:0] sent;
    ptp_lock();
    for (int link = 0; link < 4; link++)
      packets[link] = sink_results(link).data_packets;
    wait_instants(2);
    for (int link = 0; link < 4; link++) begin
      if (sink_results(link).data_packets != packets[link])
        report_error($sformatf("%s: link %0d sent %0d data packets while disabled", when, link,
                               sink_results(link).data_packets - packets[link]));
      read_value(link_register(link, LINK_SENT), sent);
      if (sent != 32'd0)
        report_error($sformatf("%s: link %0d LINK_SENT %0d while disabled", when, link, sent));
    end
  endtask

  // A video-side access starts in each fabric cycle from 4 before a video reset to 7 after it. The
  // reset is asserted between edges 4 and 5 and released after edge 12, and the port takes each
  // access two edges after its start. Every access is answered. One taken while the reset is
  // asserted answers SLVERR, and one taken before or after may also answer normally.
  task automatic sweep_video_accesses();
    logic [11:0] address;
    logic [31:0] value;
    logic [1:0] response;
    for (int start = 0; start < 12; start++) begin
      address = start % 3 == 2 ? WINDOW_DROPPED : link_register(start % 4, LINK_SENT);
      fork
        begin
          fabric_cycles(start);
          #1;
          if (start % 2 == 0) begin
            u_axil.read(address, value, response, 1'b1);
          end else begin
            value = '0;
            u_axil.write(address, 32'd0, response, 1'b1);
          end
        end
        begin
          fabric_cycles(4);
          pulse_reset(1'b1, 1'b0, 8);
        end
      join
      if (response != SLVERR && (response != OKAY || (start >= 3 && start <= 10)))
        report_error($sformatf("video-side access 0x%03h from cycle %0d of the video reset sweep: response %0d",
                               address, start, response));
      if (response == SLVERR && value != 32'd0)
        report_error($sformatf("video-side read 0x%03h with SLVERR gave 0x%08h", address, value));
      wait_video_ready();
      video_cycles(12);
    end
  endtask

  // Link 3's input stops at the end of a line and link 1's sends words with no TRS, both from
  // before a video reset, so neither link locks after it. Each of their sets must count once in
  // LINK_MISSED, with no restart that drops sets uncounted. Before its first lock a builder takes
  // an input for one without TRS only once 8,191 valid words have passed with no EAV, so the
  // count starts at the first instant after that.
  task automatic reset_with_inputs_down();
    localparam int STOPPED = 3;
    localparam int NO_TRS = 1;
    localparam int INSTANTS = 14;     // over twice the builder's due queue of six
    int links [2] = '{STOPPED, NO_TRS};
    string inputs [2] = '{"stopped", "without TRS"};
    sink_results_t earlier [2];
    logic [31:0] missed;
    logic [31:0] video;
    logic [31:0] count;
    int released_word;
    int stop_line;
    int loss_line;

    // inputs down
    stop_line = source_line(STOPPED) + 1;
    loss_line = source_line(NO_TRS) + 1;
    source_pause(STOPPED, stop_line, 1'b1);
    source_change(NO_TRS, -1, 2200, loss_line, 1 << 30);
    foreach (links[i])
      u_scoreboard.relax(links[i], $time + 100us);
    while (source_line(STOPPED) < stop_line || source_line(NO_TRS) < loss_line)
      @(posedge clk_fabric);

    // video reset
    pulse_reset(1'b1, 1'b0, 8 + $urandom % 53);
    released_word = source_word(NO_TRS);
    releases_unchecked[STOPPED]++;
    wait_video_ready();

    // counted window
    while (source_word(NO_TRS) < released_word + 8191 + 100)
      @(posedge clk_fabric);
    count = u_ptp.count;
    while (u_ptp.count == count)
      @(posedge clk_fabric);
    #2us;
    foreach (links[i]) begin
      u_axil.write_ok(link_register(links[i], LINK_MISSED), 32'd0);
      earlier[i] = sink_results(links[i]);
    end
    count = u_ptp.count;
    while (u_ptp.count != count + 32'(INSTANTS))
      @(posedge clk_fabric);
    #2us;
    foreach (links[i]) begin
      read_value(link_register(links[i], LINK_MISSED), missed);
      read_value(link_register(links[i], LINK_VIDEO), video);
      if (missed != 32'(INSTANTS))
        report_error($sformatf("link %0d %s since the video reset: LINK_MISSED %0d after %0d instants, expected %0d",
                               links[i], inputs[i], missed, INSTANTS, INSTANTS));
      if (video[0])
        report_error($sformatf("link %0d locked with its input %s", links[i], inputs[i]));
      if (sink_results(links[i]).data_packets != earlier[i].data_packets)
        report_error($sformatf("link %0d sent %0d data packets with its input down", links[i],
                               sink_results(links[i]).data_packets - earlier[i].data_packets));
    end

    // inputs back
    source_pause(STOPPED, -1, 1'b0);
    source_change(NO_TRS, -1, 2200, -1, -1);
    foreach (links[i]) begin
      u_scoreboard.relax(links[i], $time + 100us);
      wait_locked(links[i]);
    end
  endtask

  // TEST: ONE RESET ALONE
  // The video run starts in boot order, with the video side released after the fabric side has
  // been configured. Each run then resets its domain in full traffic, where the held beat and a
  // read are offered in the first cycle after the release, then with an idle stream and one frame
  // that starts in that cycle, and last at every beat of a packet.
  task automatic run_reset_alone(bit video);
    logic [31:0] value;
    logic [1:0] response;
    margam_frame frame;
    string name;

    name = video ? "video reset" : "fabric reset";
    u_axis.fill = 1'b1;
    if (video) begin
      release_after_video_edge = 1'b1;
      power_on(64'd1700000000, 64'd700000000 + 64'($urandom % 1000000), 1'b1);
      start_links(1'b0, 2200, 1'b0, 1100);
      configure_flows();
      configure_links(1'b1);
      ptp_lock();
      read_value(STATUS, value);
      if (value[1])
        report_error("STATUS shows the video side ready while it is in reset");
      u_axil.read(link_register(2, LINK_SENT), value, response);
      if (response != SLVERR || value != 32'd0)
        report_error($sformatf("LINK_SENT read in video reset gave 0x%08h response %0d", value, response));
      u_axil.write(WINDOW_DROPPED, 32'd0, response);
      if (response != SLVERR)
        report_error($sformatf("WINDOW_DROPPED write in video reset gave response %0d", response));
      fabric_cycles(200);
      @(posedge clk_video);
      #0.5;
      release_resets(1'b1, 1'b0);
      start_flows(8'hFF);
      for (int link = 0; link < 4; link++)
        wait_locked(link);
      go_strict(20);
      expect_audio_resumes(16, "after the late video release");
      expect_window_dropped("after the late video release");
    end else begin
      bring_up(1'b0, 2200, 1'b0, 1100);
      wait_instants(6);
    end

    // in traffic; the flow table goes with a fabric reset, so its flows pause
    for (int round = 0; round < 2; round++) begin
      bit idle;
      idle = round == 1;
      if (!video || idle)
        stop_flows();
      if (idle) begin
        u_axis.fill = 1'b0;
        wait_stream_idle();
        check_parser_counters({"after the ", name, " in traffic"});
      end
      losing_samples(80us);
      @(posedge clk_fabric);
      #($urandom % 7);
      assert_resets(video, !video);
      fabric_cycles(8 + $urandom % 12);

      // In the idle round the frame is queued a cycle early, so that its first beat is on the port
      // in the first cycle after the release.
      frame = null;
      if (idle) begin
        frame = u_flows.make_frame(0, u_ptp.count, u_flows.sequence_number[0], u_flows.ssrc[0]);
        u_flows.sequence_number[0]++;
        u_axis.send(frame);
      end
      // This release stays on the fabric clock, so that the read below starts before the next
      // falling edge of clk_fabric.
      fabric_cycles(1);
      #0.5;
      release_resets(video, !video);
      fork
        u_axil.read(video ? link_register(0, LINK_VIDEO) : ID, value, response, 1'b1);
        begin
          @(posedge clk_fabric);
          if (!s_axis_tvalid || !s_axil_arvalid)
            report_error("beat or read address missing in the first cycle after the release");
          if (frame != null)
            while (!frame.done)
              @(posedge clk_fabric);
        end
      join
      if (!video && (response != OKAY || value != 32'h4D414542))
        report_error($sformatf("first read after the fabric reset gave 0x%08h response %0d", value, response));
      if (video && response != OKAY && response != SLVERR)
        report_error($sformatf("first video-side read after the reset gave response %0d", response));

      // The frame from the reset is an overflow after a video reset and is discarded uncounted after
      // the parser's own reset. The next one is parsed normally.
      if (idle) begin
        fabric_cycles(50);
        check_parser_counters({"frame started in the first cycle after the ", name});
        frame = u_flows.make_frame(0, u_ptp.count, u_flows.sequence_number[0], u_flows.ssrc[0]);
        u_flows.sequence_number[0]++;
        u_axis.send(frame);
        wait_stream_idle();
        check_parser_counters({"next frame after the ", name});
      end

      // recovery
      if (!video) begin
        expect_register(IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
        expect_register(flow_register(3, FLOW_CONTROL), 32'd0, "FLOW_CONTROL after reset");
        read_value(link_register(1, LINK_CONTROL), value);
        if (value != 32'd0)
          report_error("link configuration survived the fabric reset");
        wait_video_ready();
        expect_register(link_register(2, LINK_SENT), 32'd0, "LINK_SENT after the fabric reset");
        if (!idle)
          expect_idle_links("after the fabric reset");
        configure_flows();
        configure_links(1'b1);
        ptp_lock();
      end else if (idle) begin
        expect_register(link_register(2, LINK_SENT), 32'd0, "LINK_SENT after video reset");
      end
      for (int link = 0; link < 4; link++)
        wait_locked(link);
      u_axis.fill = 1'b1;
      start_flows(8'hFF);
      expect_audio_resumes(16, {"after the ", name});
    end

    if (video)
      reset_with_inputs_down();

    // a read and a write of one register in one cycle: the read is served first
    if (!video) begin
      logic [1:0] write_response;
      logic [1:0] read_response;
      u_axil.random_timing = 1'b0;
      fork
        u_axil.write(IRQ_ENABLE, 32'h15, write_response);
        u_axil.read(IRQ_ENABLE, value, read_response);
      join
      u_axil.random_timing = 1'b1;
      if (value != 32'h0)
        report_error($sformatf("IRQ_ENABLE read with its write gave 0x%02h, not the old value", value));
      expect_register(IRQ_ENABLE, 32'h15, "IRQ_ENABLE after the write");
      u_axil.write_ok(IRQ_ENABLE, 32'h0);
    end

    if (video)
      sweep_video_accesses();
    sweep_packet_resets(video, !video, name);

    // release checks on every link
    if (video)
      for (int link = 0; link < 4; link++)
        if (sink_releases_checked(link) != video_releases - releases_unchecked[link])
          report_error($sformatf("link %0d: %0d of %0d video reset releases checked from edge 1 to 9", link,
                                 sink_releases_checked(link), video_releases - releases_unchecked[link]));
  endtask

  // TEST: BOTH RESETS, AND SWEEPS OVER CROSSINGS
  // The run starts from random register and memory contents (see design.json).
  task automatic run_reset_both();
    logic [31:0] value;
    logic [1:0] response;
    int handshake;

    u_axis.fill = 1'b1;
    bring_up(1'b0, 2200, 1'b0, 1100);

    // both at the minimum length from a random point in traffic
    fabric_cycles(200 + $urandom % 3000);
    pulse_reset(1'b1, 1'b1, 8);
    configure_flows();
    configure_links(1'b1);
    ptp_lock();

    // register crossing: LINK_CONTROL reaches the video side by handshake
    u_axis.fill = 1'b0;
    stop_flows();
    wait_stream_idle();
    for (int delay = 0; delay < 16; delay++) begin
      bit video;
      video = (delay % 2) == 0;
      link_offsets[1] = 10 + delay % 4;
      u_scoreboard.set_link(1, 1'b1, link_offsets[1]);
      fork
        begin
          logic [1:0] response;
          u_axil.write(link_register(1, LINK_CONTROL), {18'd0, 6'(link_offsets[1]), 8'd1}, response);
        end
        begin
          handshake = 0;
          while (!(s_axil_wvalid && s_axil_wready) && handshake < 200) begin
            @(posedge clk_fabric);
            handshake++;
          end
          fabric_cycles(delay);
          pulse_reset(video, !video, 8);
        end
      join
      if (!video) begin
        configure_flows();
        configure_links(1'b1);
        ptp_lock();
      end
      fabric_cycles(40);
      u_axil.read(link_register(1, LINK_CONTROL), value, response);
      if (response != OKAY || value[13:8] != 6'(link_offsets[1]) || !value[0])
        report_error($sformatf("LINK_CONTROL after the reset in cycle %0d reads 0x%08h", delay, value));
    end

    // tick crossing: both resets in each fabric cycle after a media instant, with PTP running fast
    // so that an instant comes every 34 fabric cycles
    u_ptp.extra_ns = 600;
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] count;
      count = u_ptp.count;
      while (u_ptp.count == count)
        @(posedge clk_fabric);
      fabric_cycles(delay);
      pulse_reset(1'b1, 1'b1, 8);
      ptp_lock();
      wait_video_ready();
    end
    u_ptp.extra_ns = 0;
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    for (int link = 0; link < 4; link++)
      wait_locked(link);

    sweep_packet_resets(1'b1, 1'b1, "reset of both");
  endtask

  // TEST: PACKET FAULTS
  task automatic run_packet_faults();
    logic [31:0] value;
    logic [31:0] overflowed;
    margam_frame frame;
    int expected;

    u_flows.vlan[1] = 1'b1;
    u_flows.csrc[2] = 2;
    u_flows.extension[3] = 3;
    u_flows.format[4] = FORMAT_L16;
    u_flows.format[5] = FORMAT_AM824;
    // Flow 2 sends ten periods ahead, so its reordered frame is in time for every link
    u_flows.ahead[2] = 10;
    bring_up(1'b0, 2200, 1'b0, 1100);
    u_axil.write_ok(IRQ_ENABLE, 32'h07);
    wait_instants(4);

    // one fault per flow
    u_flows.fault[0] = u_flows.FAULT_LOSE;
    u_flows.fault[1] = u_flows.FAULT_DUPLICATE;
    u_flows.fault[2] = u_flows.FAULT_REORDER;
    u_flows.fault[4] = u_flows.FAULT_ERROR;
    u_flows.fault[5] = u_flows.FAULT_TRUNCATE;
    u_flows.fault[6] = u_flows.FAULT_SSRC;

    // the reordered frame is late, so the last sequence number stays with the frame before it
    while (u_flows.reordered[2] == null)
      @(posedge clk_fabric);
    frame = u_flows.reordered[2];
    u_scoreboard.watched_frame = frame;
    while (!frame.done)
      @(posedge clk_fabric);
    read_value(flow_register(2, FLOW_STATE), value);
    if (value != {15'd0, 1'b1, frame.sequence_number + 16'd1})
      report_error($sformatf("FLOW_STATE of flow 2 reads 0x%08h after its late frame %0d", value,
                             frame.sequence_number));

    // the sender changes SSRC, and the table follows three packets later
    u_flows.ssrc[7] = u_flows.ssrc[7] ^ 32'h0000_0100;
    write_flow(7, FLOW_SSRC, u_flows.ssrc[7] ^ 32'h0000_0100);
    for (int packet = 0; packet < 3; packet++) begin
      u_flows.fault[7] = u_flows.FAULT_SSRC;
      u_flows.ssrc[7] = u_flows.ssrc[7] ^ 32'h0000_0100;
      wait_instants(7);
      u_flows.ssrc[7] = u_flows.ssrc[7] ^ 32'h0000_0100;
    end
    u_flows.ssrc[7] = u_flows.ssrc[7] ^ 32'h0000_0100;
    write_flow(7, FLOW_SSRC, u_flows.ssrc[7]);

    // flow entry written while its frame passes: dropped and counted as unmatched
    while (!(s_axis_tvalid && u_axis.current != null && u_axis.current.flow == 2 && u_axis.position == 64))
      @(posedge clk_fabric);
    frame = u_axis.current;
    frame.verdict = COUNT_UNMATCHED;
    write_flow(2, FLOW_PORT, 32'(u_flows.port[2]));
    wait_instants(2);

    // every link played the reordered frame's samples of the channels it maps
    expected = 0;
    for (int link = 0; link < 4; link++)
      for (int channel = 0; channel < 16; channel++)
        if (u_scoreboard.buffer_channel(link, channel) / 8 == 2)
          expected += u_flows.samples[2];
    if (u_scoreboard.watched_played != expected)
      report_error($sformatf("%0d samples of the reordered frame played, expected %0d",
                             u_scoreboard.watched_played, expected));

    read_value(IRQ_STATUS, value);
    if (value[1:0] != 2'b11 || !irq)
      report_error($sformatf("IRQ_STATUS 0x%02h, irq %0d after frame and sequence faults", value, irq));
    u_axil.write_ok(IRQ_STATUS, 32'h1F);
    fabric_cycles(4);
    if (irq)
      report_error("irq still high after IRQ_STATUS was cleared");

    stop_flows();
    wait_stream_idle();
    check_parser_counters("faults");
    expect_window_dropped("faults");
    read_value(flow_register(1, FLOW_STATE), value);
    if (!value[16] || value[15:0] != u_flows.sequence_number[1] - 16'd1)
      report_error($sformatf("FLOW_STATE of flow 1 reads 0x%08h", value));

    // overflow: six 64-channel frames back to back
    u_scoreboard.relax_all($time + 1ms);
    u_flows.base[0] = 0;
    u_flows.channels[0] = 64;
    configure_flow(0, 1'b1);
    u_axil.write_ok(IRQ_STATUS, 32'h1F);
    for (int packet = 0; packet < 6; packet++) begin
      frame = u_flows.make_frame(0, u_ptp.count - 32'd6 + 32'(packet), u_flows.sequence_number[0], u_flows.ssrc[0]);
      frame.space_unknown = 1'b1;
      u_flows.sequence_number[0]++;
      u_axis.send(frame);
    end
    wait_stream_idle();
    fabric_cycles(2000);
    check_parser_counters("overflow");
    read_value(FIFO_OVERFLOW, overflowed);
    if (overflowed == 0)
      report_error("six 64-channel frames back to back overflowed nothing");
    read_value(IRQ_STATUS, value);
    if (!value[2] || value[0])
      report_error($sformatf("IRQ_STATUS 0x%02h after the overflow, expected bit 2 and not bit 0", value));

    frames_one_by_one();
    check_parser_counters("single frames");
    frames_at_window_edges();
    check_parser_counters("frames at the window edges");
  endtask

  // Single-channel L24 frames across each edge of the write window, read after every frame.
  // Three FIFO words hold eight of their sets, which the unpacker takes in consecutive cycles
  // while its writes are granted, so the edge falls between two sets taken back to back.
  // A sample rewritten near its instant may already have been fetched, and channels 56 to 58
  // still hold L16 and AM824 samples of the frames above, so the frames go to channel 60, where
  // every earlier write carried the same L24 data.
  task automatic frames_at_window_edges();
    margam_frame frame;
    logic [31:0] lowest;
    int first [2][3] = '{'{-3, -2, -1}, '{49, 50, 51}};   // first timestamp past the window base

    u_flows.format[7] = FORMAT_L24;
    u_flows.base[7] = 60;
    u_flows.channels[7] = 1;
    u_flows.samples[7] = 16;
    configure_flow(7, 1'b1);
    foreach (first[side]) begin
      wait_instants(1);
      #1us;
      lowest = u_ptp.count - 32'(u_scoreboard.window_offset()) - 32'd4;
      foreach (first[side][j]) begin
        frame = u_flows.make_frame(7, lowest + 32'(first[side][j]), u_flows.sequence_number[7], u_flows.ssrc[7]);
        u_flows.sequence_number[7]++;
        u_axis.send(frame);
        while (!frame.done)
          @(posedge clk_fabric);
        fabric_cycles(100);
        expect_window_dropped($sformatf("a frame from %0d past the window base", first[side][j]));
      end
    end
  endtask

  // One frame alone on the stream, then the IRQ_STATUS bits that its counter sets
  task automatic expect_frame_irq(margam_frame frame, logic [4:0] expected, string kind);
    logic [31:0] value;
    u_axil.write_ok(IRQ_STATUS, 32'h1F);
    u_axis.send(frame);
    while (!frame.done)
      @(posedge clk_fabric);
    fabric_cycles(24);
    read_value(IRQ_STATUS, value);
    if (value != {27'd0, expected})
      report_error($sformatf("IRQ_STATUS 0x%02h after %s, expected 0x%02h", value, kind, expected));
  endtask

  function automatic margam_frame flow_frame(int flow, logic [15:0] number, byte unsigned payload [$],
                                             int verdict);
    margam_frame frame;
    frame = u_axis.build_rtp(u_flows.address[flow], u_flows.port[flow], u_flows.ssrc[flow], number,
                             u_ptp.count - 32'd6, payload, u_flows.vlan[flow], u_flows.csrc[flow],
                             u_flows.extension[flow]);
    frame.flow = flow;
    frame.format = u_flows.format[flow];
    frame.base = u_flows.base[flow];
    frame.channels = u_flows.channels[flow];
    frame.timestamp = u_ptp.count - 32'd6;
    frame.samples = u_flows.samples[flow];
    frame.verdict = verdict;
    return frame;
  endfunction

  // Frames of every kind one at a time, each with IRQ_STATUS cleared before it. Flow 7 then
  // takes the entries that classification rule 3 finds malformed.
  task automatic frames_one_by_one();
    byte unsigned payload [$];
    margam_frame frame;
    logic [15:0] number;
    int base_and_count [4][2] = '{'{60, 8}, '{57, 8}, '{56, 32}, '{63, 4}};
    int extra [4] = '{1, 3, 24, 47};
    int small_sets [6][2] = '{'{FORMAT_L16, 1}, '{FORMAT_L24, 1}, '{FORMAT_L16, 2}, '{FORMAT_L16, 3},
                              '{FORMAT_L24, 2}, '{FORMAT_AM824, 2}};
    byte unsigned rtp_faults [4] = '{8'h80, 8'hC0, 8'h40, 8'h20};   // versions 0, 1 and 3, padding
    int rtp_flows [2] = '{1, 3};

    // unmatched kinds raise nothing
    u_flows.payload(1, u_ptp.count, payload);
    frame = u_axis.build_rtp(u_flows.address[1], u_flows.port[1], u_flows.ssrc[1], 16'd1, 32'd0, payload,
                             1'b0, 0, 0);
    frame.data[13] = 8'hDD;
    frame.data[12] = 8'h86;
    expect_frame_irq(frame, 5'h00, "an IPv6 frame");
    frame = u_axis.build_rtp(u_flows.address[1], u_flows.port[1], u_flows.ssrc[1], 16'd1, 32'd0, payload,
                             1'b1, 0, 0);
    frame.data.insert(12, 8'h64);
    frame.data.insert(12, 8'h00);
    frame.data.insert(12, 8'hA8);
    frame.data.insert(12, 8'h88);
    expect_frame_irq(frame, 5'h00, "a QinQ frame");
    frame = u_axis.build_rtp(u_flows.address[1], u_flows.port[1], u_flows.ssrc[1], 16'd1, 32'd0, payload,
                             1'b0, 0, 0);
    frame.data[23] = 8'd6;
    expect_frame_irq(frame, 5'h00, "a TCP frame");
    frame = u_axis.build_rtp(32'hEF0A0099, u_flows.port[1], u_flows.ssrc[1], 16'd1, 32'd0, payload, 1'b0, 0, 0);
    expect_frame_irq(frame, 5'h00, "a frame to an unknown address");
    frame = u_axis.build_rtp(u_flows.address[1], 16'd7001, u_flows.ssrc[1], 16'd1, 32'd0, payload, 1'b0, 0, 0);
    expect_frame_irq(frame, 5'h00, "a frame to an unknown port");
    configure_flow(7, 1'b0);
    expect_frame_irq(u_flows.make_frame(7, u_ptp.count - 32'd6, u_flows.sequence_number[7], u_flows.ssrc[7]),
                     5'h00, "a frame of a disabled entry");

    // errors and sequence faults on flow 1, which last accepted sequence_number - 1
    number = u_flows.sequence_number[1];
    frame = u_flows.make_frame(1, u_ptp.count - 32'd6, number, u_flows.ssrc[1]);
    expect_frame_irq(frame, 5'h00, "an accepted frame");
    frame = u_flows.make_frame(1, u_ptp.count - 32'd6, number, u_flows.ssrc[1]);
    expect_frame_irq(frame, 5'h02, "a duplicate frame");
    frame = u_flows.make_frame(1, u_ptp.count - 32'd6, number - 16'd5, u_flows.ssrc[1]);
    expect_frame_irq(frame, 5'h02, "a late frame");
    frame = u_flows.make_frame(1, u_ptp.count - 32'd6, number + 16'd3, u_flows.ssrc[1]);
    expect_frame_irq(frame, 5'h02, "a frame after a gap");
    u_flows.sequence_number[1] = number + 16'd4;
    frame = u_flows.make_frame(1, u_ptp.count - 32'd6, u_flows.sequence_number[1], u_flows.ssrc[1]);
    frame.error = 1'b1;
    frame.verdict = COUNT_ERRORED;
    expect_frame_irq(frame, 5'h01, "an errored frame");
    frame = u_flows.make_frame(1, u_ptp.count - 32'd6, u_flows.sequence_number[1], u_flows.ssrc[1] ^ 32'h1);
    frame.verdict = COUNT_SSRC;
    expect_frame_irq(frame, 5'h01, "an SSRC mismatch");

    // RTP first byte with a bad version or the padding bit, without and with a header extension
    foreach (rtp_faults[i])
      foreach (rtp_flows[j]) begin
        frame = u_flows.make_frame(rtp_flows[j], u_ptp.count - 32'd6, u_flows.sequence_number[rtp_flows[j]],
                                   u_flows.ssrc[rtp_flows[j]]);
        frame.data[u_flows.vlan[rtp_flows[j]] ? 46 : 42] ^= rtp_faults[i];
        frame.verdict = COUNT_MALFORMED;
        expect_frame_irq(frame, 5'h01, $sformatf("an RTP first byte of 0x%02h on flow %0d",
                                                 frame.data[u_flows.vlan[rtp_flows[j]] ? 46 : 42], rtp_flows[j]));
      end

    // payload of 6 sets of 16 L24 channels and a few bytes more
    u_flows.format[7] = FORMAT_L24;
    u_flows.base[7] = 40;
    u_flows.channels[7] = 16;
    configure_flow(7, 1'b1);
    foreach (extra[i]) begin
      u_flows.payload(7, u_ptp.count - 32'd6, payload);
      repeat (extra[i])
        payload.push_back(8'h5A);
      expect_frame_irq(flow_frame(7, u_flows.sequence_number[7], payload, COUNT_MALFORMED), 5'h01,
                       $sformatf("a payload of 6 sets and %0d bytes", extra[i]));
    end

    // sets of 2 to 8 bytes, whole and with a byte more
    u_flows.base[7] = 56;
    foreach (small_sets[i]) begin
      u_flows.format[7] = small_sets[i][0];
      u_flows.channels[7] = small_sets[i][1];
      configure_flow(7, 1'b1);
      u_flows.payload(7, u_ptp.count - 32'd6, payload);
      expect_frame_irq(flow_frame(7, u_flows.sequence_number[7], payload, COUNT_ACCEPTED), 5'h00,
                       $sformatf("a frame of %0d-byte sets", payload.size() / 6));
      u_flows.sequence_number[7]++;
      payload.push_back(8'h5A);
      expect_frame_irq(flow_frame(7, u_flows.sequence_number[7], payload, COUNT_MALFORMED), 5'h01,
                       $sformatf("a frame of %0d-byte sets and a byte", payload.size() / 6));
    end

    // channels past 64
    foreach (base_and_count[i]) begin
      u_flows.base[7] = base_and_count[i][0];
      u_flows.channels[7] = base_and_count[i][1];
      configure_flow(7, 1'b1);
      u_flows.payload(7, u_ptp.count - 32'd6, payload);
      expect_frame_irq(flow_frame(7, u_flows.sequence_number[7], payload, COUNT_MALFORMED), 5'h01,
                       $sformatf("a frame at base %0d with %0d channels", base_and_count[i][0],
                                 base_and_count[i][1]));
    end

    // reserved format, with 2, 3 and 4 bytes a sample
    u_flows.format[7] = 3;
    u_flows.base[7] = 56;
    u_flows.channels[7] = 8;
    configure_flow(7, 1'b1);
    for (int bytes = 2; bytes <= 4; bytes++) begin
      payload.delete();
      repeat (6 * 8 * bytes)
        payload.push_back(8'hA5);
      expect_frame_irq(flow_frame(7, u_flows.sequence_number[7], payload, COUNT_MALFORMED), 5'h01,
                       $sformatf("a frame of format 3 with %0d bytes a sample", bytes));
    end

    // the same entry with a whole number of sets is accepted again
    u_flows.format[7] = FORMAT_L24;
    configure_flow(7, 1'b1);
    expect_frame_irq(u_flows.make_frame(7, u_ptp.count - 32'd6, u_flows.sequence_number[7], u_flows.ssrc[7]),
                     5'h00, "a frame of flow 7");
    u_flows.sequence_number[7]++;
  endtask

  // TEST: FLOW STOPPED AND STARTED
  task automatic run_flow_stop();
    margam_frame frame;
    logic [31:0] oldest;
    logic [31:0] resume;

    // links play before any flow wrote: all silence
    power_on(64'd1700000000, 64'd999000000, 1'b0);
    start_links(1'b0, 2200, 1'b0, 1100);
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(0);
    wait_instants(4);
    for (int link = 0; link < 4; link++)
      if (u_scoreboard.silent[link] < 16 || u_scoreboard.exact[link] != 0)
        report_error($sformatf("link %0d played %0d samples before any flow", link, u_scoreboard.exact[link]));

    // flows start; flow 7 stays away until it takes over every channel below
    start_flows(8'h7F);
    expect_audio_resumes(16, "after the flows started");

    // A late frame straddles the oldest edge of the write window. Its first three sets are
    // dropped and counted, the others are written.
    wait_mid_count();
    oldest = u_ptp.count - 32'(u_scoreboard.window_offset()) - 32'd4;
    frame = u_flows.make_frame(4, oldest - 32'd3, u_flows.sequence_number[4] - 16'd20, u_flows.ssrc[4]);
    u_axis.send(frame);
    while (!frame.done)
      @(posedge clk_fabric);
    fabric_cycles(400);
    expect_register(WINDOW_DROPPED, 32'(3 * u_flows.channels[4]), "WINDOW_DROPPED after the late frame");

    // Flow 7, moved to all 64 channels, writes one packet 13 periods old once the others have
    // stopped. It then owns every channel, and the slots that the others wrote after its newest
    // timestamp must play as silence on both halves of every pair.
    stop_flows();
    wait_stream_idle();
    take_over_channels();

    // Every flow loses 171 packets (1,026 frames). PTP runs fast with video idle until the links
    // play the timestamps 1,024 frames after the last samples written, whose slots then hold
    // matching tags unless they were emptied, and must play as silence.
    stop_flows();
    wait_stream_idle();
    resume = u_flows.next_timestamp[0] + 32'd1026;
    for (int link = 0; link < 4; link++)
      source_enable(link, 1'b0);
    u_scoreboard.relax_all($time + 200us);
    u_ptp.extra_ns = 1592;
    while (int'(u_ptp.count - (resume - 32'd8)) < 0)
      @(posedge clk_fabric);
    u_ptp.extra_ns = 0;
    for (int link = 0; link < 4; link++) begin
      source_start(link, 1100, 1'b0, 2200, 1'b0);
      sink_restart(link, 1'b0);
    end
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(10);
    while (int'(u_ptp.count - (resume + 32'd2)) < 0)
      @(posedge clk_fabric);

    // flows resume; flow 2 stays away and must stay silent
    for (int flow = 0; flow < 8; flow++)
      if (flow != 2) begin
        u_flows.sequence_number[flow] += 16'd171;
        u_flows.start(flow, resume);
      end
    expect_audio_resumes(20, "after the flows resumed");
    u_flows.start(2, u_ptp.count - 32'd7);
    wait_instants(4);
    stop_flows();
    wait_stream_idle();
    check_parser_counters("flow stop");
  endtask

  task automatic take_over_channels();
    margam_frame frame;
    logic [31:0] count;

    u_flows.base[7] = 0;
    u_flows.channels[7] = 64;
    configure_flow(7, 1'b1);
    count = u_ptp.count;
    while (u_ptp.count == count)
      @(posedge clk_fabric);
    count = u_ptp.count;
    frame = u_flows.make_frame(7, count - 32'd13, u_flows.sequence_number[7], u_flows.ssrc[7]);
    u_flows.sequence_number[7]++;
    u_axis.send(frame);
    while (!frame.done)
      @(posedge clk_fabric);
    u_scoreboard.disown(0, 64, count - 32'd8);

    // Every link reads at least four of the taken-over timestamps
    while (int'(u_ptp.count - (count + 32'd14)) < 0)
      @(posedge clk_fabric);
    for (int link = 0; link < 4; link++)
      if (u_scoreboard.disowned_silent[link] < 16)
        report_error($sformatf("link %0d played %0d second-half samples of a taken-over channel as silence",
                               link, u_scoreboard.disowned_silent[link]));
    u_flows.base[7] = 56;
    u_flows.channels[7] = 8;
    configure_flow(7, 1'b1);
  endtask

  // TEST: HANC USE
  // Links 0 and 1 carry 1080i60 at 1.5G through lines 9 and 571, with two sets on most lines.
  // Links 2 and 3 carry 1080p60 behind non-contiguous existing packets.
  task automatic run_hanc();
    logic [31:0] missed;
    logic [31:0] cut;
    sink_results_t results;

    power_on(64'd1700000000, 64'd600000000 + 64'($urandom % 1000000), 1'b0);
    for (int link = 0; link < 2; link++) begin
      source_start(link, 5, 1'b1, 2200, 1'b1);
      source_jump(link, 6, 567);
    end
    source_start(2, 1100, 1'b0, 2200, 1'b0);
    source_start(3, 1100, 1'b0, 2200, 1'b0);

    // existing packets in both streams; a gap shorter than an audio packet, then a longer one
    source_existing(0, 6, 0, 20, 0, 0, 1);
    source_existing(1, 10, 0, 10, 0, 0, 2);
    source_existing(2, 12, 12, 12, 12, 20, 1);
    source_existing(3, 20, 8, 0, 0, 40, 1);
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    fabric_cycles(400);
    start_flows(8'hFF);
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(20);

    // full C HANC on one line of link 2, on two lines in a row of link 1
    while (source_line(0) < 10)
      @(posedge clk_fabric);
    source_override(1, 11, 13, 255);
    u_scoreboard.relax(1, $time + 150us);
    // link 2's full line follows one in which an instant fell, so it has a set to move
    begin
      logic [31:0] count;
      do begin
        count = u_ptp.count;
        while (u_ptp.count == count)
          @(posedge clk_fabric);
      end while (g_link[2].u_source.position > 2000);
      source_override(2, source_line(2) + 1, source_line(2) + 2, 255);
    end
    while (source_line(0) < 15)
      @(posedge clk_fabric);

    read_value(link_register(1, LINK_MISSED), missed);
    if (missed == 0)
      report_error("two full lines dropped no sample set");
    expect_register(link_register(2, LINK_MISSED), 32'd0, "link 2 LINK_MISSED after one full line");
    results = sink_results(2);
    if (results.resent == 0)
      report_error("link 2 sent nothing with mpf 1 after a full line");
    // a cut counts at the decision stage and shows at the output a few cycles later
    for (int link = 0; link < 4; link++) begin
      sink_results_t later;
      results = sink_results(link);
      read_value(link_register(link, LINK_CUT), cut);
      video_cycles(20);
      later = sink_results(link);
      if (int'(cut) < results.cuts || int'(cut) > later.cuts)
        report_error($sformatf("link %0d LINK_CUT %0d, sink saw %0d to %0d cuts", link, cut, results.cuts,
                               later.cuts));
      if (link < 2 && (results.control_packets < 8 || results.doubled == 0))
        report_error($sformatf("link %0d sent %0d control packets and %0d second sets on a line", link,
                               results.control_packets, results.doubled));
      expect_audio(link, 64, "hanc");
    end
  endtask

  // TEST: SWITCHING LINES
  // 1080i50 at 1.5G from a restart of the link's source, timed so that two instants fall early in
  // line 6. Line 7's C HANC is full and line 8 is a switching line, so six instants are due at
  // once late in line 8. Line 6's sets have no line left and are dropped, line 7's go on line 9
  // and line 8's on line 10, both with mpf 1.
  task automatic fill_switching_backlog(int link);
    realtime line_time;
    realtime start;
    int first;
    sink_results_t earlier;
    sink_results_t later;

    line_time = 2640.0 * 2.0 * video_period;
    start = u_ptp.instant(u_ptp.count) - 1200.0 - 4.0 * line_time;
    while (start < $realtime + 100.0)
      start += 1.0e9 / 48000.0;
    u_scoreboard.relax(link, $time + 500us);
    #(start - $realtime);
    first = source_line(link);
    source_jump(link, first + 4, 6);
    source_override(link, first + 5, first + 6, 228, 3);
    source_start(link, 1124, 1'b1, 2640, 1'b1);

    while (source_line(link) < first + 5)
      @(posedge clk_fabric);
    u_axil.write_ok(link_register(link, LINK_MISSED), 32'd0);
    earlier = sink_results(link);
    while (source_line(link) < first + 9)
      @(posedge clk_fabric);
    video_cycles(20);
    later = sink_results(link);
    expect_register(link_register(link, LINK_MISSED), 32'd2, "LINK_MISSED after lines 6 to 10 of 1080i50");
    if (later.skipped - earlier.skipped != 2 || later.resent - earlier.resent < 16)
      report_error($sformatf("link %0d lines 6 to 10 of 1080i50: %0d sets skipped and %0d packets with mpf 1, expected 2 and at least 16",
                             link, later.skipped - earlier.skipped, later.resent - earlier.resent));
  endtask

  task automatic run_switching();
    sink_results_t results;
    // odd channel base
    u_flows.channels[0] = 3;
    u_flows.base[1] = 3;
    u_flows.channels[1] = 5;
    power_on(64'd1700000000, 64'd500000000 + 64'($urandom % 1000000), 1'b0);
    source_start(0, 2, 1'b1, 2200, 1'b0);
    source_start(1, 3, 1'b0, 2200, 1'b0);
    source_start(2, 564, 1'b1, 2640, 1'b0);
    source_start(3, 564, 1'b0, 2200, 1'b0);
    source_jump(0, 11, 565);
    source_jump(1, 11, 565);
    source_jump(2, 12, 3);
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    fabric_cycles(400);
    start_flows(8'hFF);
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(0);

    // link 3 is progressive from line 564 to 573, so it has no line 571, and then runs 1080i50
    while (source_line(3) < 10)
      @(posedge clk_fabric);
    results = sink_results(3);
    if (results.control_packets != 0)
      report_error($sformatf("link 3 sent %0d control packets on progressive lines", results.control_packets));
    fill_switching_backlog(3);

    while (source_line(0) < 22 || source_line(2) < 22)
      @(posedge clk_fabric);
    for (int link = 0; link < 4; link++) begin
      results = sink_results(link);
      if (results.control_packets < 4)
        report_error($sformatf("link %0d sent %0d control packets", link, results.control_packets));
      expect_audio(link, 64, "switching");
    end
  endtask

  // An input that stops at the end of a line for 30 instants keeps its lock. No set whose
  // instant falls in the stop goes out, and every set that does not go out counts once in
  // LINK_MISSED, with no restart that would drop sets uncounted. The input resumes 2 us after
  // an instant with the next line's EAV.
  task automatic stop_input(int link);
    sink_results_t earlier;
    sink_results_t later;
    logic [31:0] video;
    logic [31:0] missed;
    logic [31:0] count;
    int line;
    int skipped;

    u_axil.write_ok(link_register(link, LINK_MISSED), 32'd0);
    earlier = sink_results(link);
    line = source_line(link) + 1;
    source_pause(link, line, 1'b1);
    u_scoreboard.relax(link, $time + 1000us);
    while (source_line(link) < line)
      @(posedge clk_fabric);
    wait_instants(30);
    count = u_ptp.count;
    while (u_ptp.count == count)
      @(posedge clk_fabric);
    #2us;
    read_value(link_register(link, LINK_VIDEO), video);
    if (!video[0])
      report_error($sformatf("link %0d lost its lock while its input was stopped", link));
    source_pause(link, -1, 1'b0);
    while (source_line(link) < line + 4)
      @(posedge clk_fabric);
    wait_instants(2);
    later = sink_results(link);
    read_value(link_register(link, LINK_MISSED), missed);
    skipped = later.skipped - earlier.skipped;
    if (later.unknown != earlier.unknown)
      report_error($sformatf("link %0d sent %0d packets after the stop whose CLK and mpf match no instant",
                             link, later.unknown - earlier.unknown));
    if (skipped < 30 || int'(missed) != skipped)
      report_error($sformatf("link %0d input stopped for 30 instants: %0d sets skipped, LINK_MISSED %0d; expected at least 30, and equal",
                             link, skipped, missed));
  endtask

  // TEST: LINE LENGTH CHANGE AND TRS LOSS
  task automatic run_line_change();
    logic [31:0] video;
    logic [31:0] cut;
    int line;
    logic [31:0] count;

    bring_up(1'b0, 2640, 1'b0, 1100);
    wait_instants(4);

    // shorter lines start right after an instant, behind a long existing packet
    count = u_ptp.count;
    while (u_ptp.count == count)
      @(posedge clk_fabric);
    line = source_line(0) + 1;
    for (int link = 0; link < 2; link++) begin
      source_override(link, line, line + 1, 235);
      source_change(link, line, 2200, -1, -1);
    end
    u_scoreboard.relax_all($time + 150us);
    wait_instants(12);
    read_value(link_register(0, LINK_VIDEO), video);
    if (!video[0] || video[13:2] != 12'd2200)
      report_error($sformatf("link 0 LINK_VIDEO 0x%08h after the change to 2200 words", video));
    read_value(link_register(0, LINK_CUT), cut);
    if (cut == 0)
      report_error("no packet was cut by the early SAV");

    // TRS lost for four lines
    line = source_line(2) + 2;
    source_change(2, -1, 2640, line, line + 4);
    u_scoreboard.relax(2, $time + 150us);
    while (source_line(2) < line + 2)
      @(posedge clk_fabric);
    read_value(link_register(2, LINK_VIDEO), video);
    if (video[0])
      report_error("link 2 still locked without TRS");

    // The link restarts once locked again, and the instants since the loss are skipped
    while (source_line(2) < line + 4)
      @(posedge clk_fabric);
    wait_locked(2);
    u_scoreboard.relax(2, $time + 50us);
    expect_audio_resumes(8, "after the line changes");

    stop_input(3);
  endtask

  // TEST: 1.5G
  task automatic run_rate_1g5();
    power_on(64'd1700000000, 64'd100000000 + 64'($urandom % 1000000), 1'b0);
    source_start(0, 1100, 1'b0, 2200, 1'b1);
    source_start(1, 1100, 1'b0, 2640, 1'b1);
    source_start(2, 1120, 1'b1, 2200, 1'b1);
    source_start(3, 5, 1'b1, 2640, 1'b1);
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    fabric_cycles(400);
    start_flows(8'hFF);
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(40);
    wait_instants(20);
    for (int link = 0; link < 4; link++)
      expect_audio(link, 128, "1.5G");

    // Media steps while link 2's group 2 packet goes out, which must end with the samples it
    // started with. A step reaches the builders about 33 video cycles after the port. The flows
    // stop first, so no frame meets the step, and the checks stay strict.
    stop_flows();
    wait_stream_idle();
    for (int delay = 28; delay < 44; delay += 8) begin
      wait_data_packet(2, 1);
      video_cycles(delay);
      step_media(40);
      video_cycles(200);
      for (int link = 0; link < 4; link++)
        sink_restart(link, 1'b0);
      wait_instants(1);
    end
  endtask

  // TEST: LINK ENABLE
  task automatic run_link_enable();
    sink_results_t counted;

    // buffer channels 28 to 31 stay silent
    u_flows.channels[3] = 4;
    bring_up(1'b0, 2200, 1'b0, 1100);
    wait_instants(2);

    // link 3 idles, then comes back
    source_enable(3, 1'b0);
    u_scoreboard.relax(3, $time + 100us);
    wait_instants(3);
    source_start(3, 1100, 1'b0, 2200, 1'b0);
    sink_restart(3, 1'b0);
    wait_locked(3);

    // link 1 disabled with sets staged, for long enough that a stale set would show
    for (int toggle = 0; toggle < 2; toggle++) begin
      video_cycles(50 + $urandom % 3000);
      write_link_control(1, 1'b0);
      u_scoreboard.relax(1, $time + 60us);
      wait_instants(3);
      write_link_control(1, 1'b1);
      u_scoreboard.relax(1, $time + 60us);
    end
    wait_instants(4);

    // an offset written while the link plays restarts it at the new offset
    link_offsets[1] = 15;
    write_link_control(1, 1'b1);
    u_scoreboard.relax(1, $time + 50us);
    expect_audio_resumes(8, "after link 1's offset changed");

    // An enable restarts the link, which then reads its first set. The disable that follows lands
    // in each cycle of that read in turn, while the other links must keep playing.
    u_axil.random_timing = 1'b0;
    for (int delay = 0; delay < 40; delay++) begin
      write_link_control(1, 1'b1);
      fabric_cycles(delay);
      write_link_control(1, 1'b0);
      u_scoreboard.relax(1, $time + 60us);
      fabric_cycles(100);
    end
    u_axil.random_timing = 1'b1;
    write_link_control(1, 1'b1);
    expect_audio_resumes(16, "after link 1 was toggled");

    // Link 1's LINK_SILENCE and LINK_SENT start from 0 far from its packets, and must match the
    // sink's counts after the phases below
    while (source_word(1) % 2200 != 1000)
      @(negedge clk_video);
    u_axil.write_ok(link_register(1, LINK_SILENCE), 32'd0);
    u_axil.write_ok(link_register(1, LINK_SENT), 32'd0);
    counted = sink_results(1);

    // Two phases run side by side, on links 0 and 1, with register writes at set times.
    //
    // Link 0's map of pairs 0 to 3 swaps between two values while its sets are read. With the
    // staging full, pair 0 of the set being read follows the end of the head's group 1 packet, so
    // each swap is aimed at the cycle between the reads of pairs 0 and 1. Group 1 of that set
    // shows whether the swap landed before pair 0 or after pair 1, and later swaps move by 2 ns.
    //
    // Link 1 gets disables that land as the first data and control packets of a line open. Each of
    // its lines is numbered 9 for a while, so that each carries control packets. A line with no
    // control packet shows that the disable landed before the packets would have opened, so the
    // next one is written a little later, and otherwise a little earlier. Both searches thus stay
    // within a cycle of their aim, whatever the latency of the register path.
    u_axil.random_timing = 1'b0;
    u_scoreboard.map_changing[0] = 1'b1;
    fork
      begin
        logic [31:0] map [2];
        logic [31:0] aimed [5];
        int pairs [2][4];
        int used;
        realtime delay;
        realtime opening;
        logic [31:0] count;
        int line;
        map = '{'0, '0};
        for (int pair = 0; pair < 4; pair++) begin
          pairs[0][pair] = u_scoreboard.link_map[0][pair];
          pairs[1][pair] = u_scoreboard.link_map[0][(pair + 1) % 4];
          map[0][8 * pair +: 5] = 5'(pairs[0][pair]);
          map[1][8 * pair +: 5] = 5'(pairs[1][pair]);
        end
        delay = 179.0;
        used = 0;
        for (int trial = 0; trial < 5; trial++) begin
          do begin
            count = u_ptp.count;
            while (u_ptp.count == count)
              @(posedge clk_fabric);
          end while (source_word(0) % 2200 > 2150);
          aimed[trial] = u_ptp.count + 32'(u_scoreboard.staging_depth);
          line = source_word(0) / 2200 + 1;
          while (used < trial && g_link[0].u_sink.first_group_instant[aimed[used] % 8] == aimed[used]) begin
            if (g_link[0].u_sink.first_group_pairs[aimed[used] % 8][0] == pairs[(used + 1) % 2][0])
              delay += 2.0;
            else if (g_link[0].u_sink.first_group_pairs[aimed[used] % 8][1] == pairs[used % 2][1])
              delay -= 2.0;
            used++;
          end
          while (source_word(0) < line * 2200 - 20)
            @(negedge clk_video);
          opening = $realtime - video_period / 2.0 + real'(line * 2200 + 8 - (source_word(0) - 1)) * video_period;
          #(opening + delay - $realtime);
          note($sformatf("link 0 map swap %0.1f ns after the opening, set %0d", delay, aimed[trial]));
          for (int pair = 0; pair < 4; pair++) begin
            u_scoreboard.link_map_other[0][pair] = pairs[trial % 2][pair];
            u_scoreboard.link_map[0][pair] = pairs[(trial + 1) % 2][pair];
          end
          u_axil.write_ok(link_register(0, LINK_MAP0), map[(trial + 1) % 2]);
        end
      end

      begin
        realtime lead;
        realtime opening;
        int line;
        int packets;
        lead = 57.0;
        for (int trial = 0; trial < 6; trial++) begin
          line = source_line(1) + 1;
          source_jump(1, line, 9);
          while (source_word(1) < line * 2200 - 20)
            @(negedge clk_video);
          opening = $realtime - video_period / 2.0 + real'(line * 2200 + 8 - (source_word(1) - 1)) * video_period;
          packets = sink_results(1).control_packets;
          #(opening - lead - $realtime);
          write_link_control(1, 1'b0);
          u_scoreboard.relax(1, $time + 20us);
          while (source_word(1) < line * 2200 + 100)
            @(negedge clk_video);
          note($sformatf("link 1 disable %0.1f ns before the opening, %0d control packets", lead,
                         sink_results(1).control_packets - packets));
          lead += (sink_results(1).control_packets > packets) ? 2.0 : -2.0;
          write_link_control(1, 1'b1);
        end
      end
    join
    u_axil.random_timing = 1'b1;

    // One more line 9 of link 1 starts with an existing Y packet of 222 words, so that only two
    // control packets fit. Link 1 is disabled later in that line and stays disabled for more than
    // a line. It is then enabled at word 100 of a line, well away from the word at which it was
    // disabled, ahead of an instant in that same line. Its first set is checked in full, CLK and
    // mpf included, and no control packet may follow on that line.
    begin
      int line;
      realtime instant;
      logic [31:0] count;
      sink_results_t finish;
      logic [31:0] silence;
      logic [31:0] sent;
      line = source_line(1) + 1;
      source_jump(1, line, 9);
      source_existing(1, 0, 0, 215, 0, 0, 1);
      while (source_word(1) < line * 2200 + 400)
        @(negedge clk_video);
      source_existing(1, 0, 0, 0, 0, 0, 0);
      write_link_control(1, 1'b0);
      u_scoreboard.relax(1, $time + 20us);
      video_cycles(2200);
      do begin
        @(negedge clk_video);
        while (source_word(1) % 2200 != 100)
          @(negedge clk_video);
        instant = u_ptp.instant(u_ptp.count) + 20833.3;
      end while (instant < $realtime + 150.0 * video_period || instant > $realtime + 2050.0 * video_period);
      write_link_control(1, 1'b1);
      finish = sink_results(1);
      repeat (3 * 2200) begin
        @(negedge clk_video);
        if (sink_results(1).data_packets > finish.data_packets)
          break;
      end

      // A disable lands among the packets of the next set. Group 4 carries two silent channels,
      // since flow 3 has only four, and each must count once.
      do begin
        count = u_ptp.count;
        while (u_ptp.count == count)
          @(posedge clk_fabric);
      end while (source_word(1) % 2200 > 2150);
      line = source_word(1) / 2200 + 1;
      while (source_word(1) < line * 2200 + 20)
        @(negedge clk_video);
      #300;
      write_link_control(1, 1'b0);
      video_cycles(400);
      read_value(link_register(1, LINK_SILENCE), silence);
      read_value(link_register(1, LINK_SENT), sent);
      finish = sink_results(1);
      if (silence != 32'(finish.silent - counted.silent) || sent != 32'(finish.data_packets - counted.data_packets))
        report_error($sformatf("link 1 LINK_SILENCE %0d and LINK_SENT %0d, sink saw %0d silent samples in %0d packets",
                               silence, sent, finish.silent - counted.silent,
                               finish.data_packets - counted.data_packets));
    end

    // a disabled link passes video with no audio
    write_link_control(2, 1'b0);
    u_scoreboard.relax(2, $time + 30us);
    wait_instants(4);
    u_scoreboard.map_changing[0] = 1'b0;
    stop_flows();
    wait_stream_idle();
    check_parser_counters("link enable");
    expect_window_dropped("link enable");
  endtask

  // Away from HANC on every link, since the links start together, so that a restart in the
  // next few microseconds meets no packet. Returns at a falling fabric edge, where a PTP time
  // set takes effect at the next edge.
  task automatic wait_mid_line();
    @(posedge g_link[0].eav);
    video_cycles(800);
    @(negedge clk_fabric);
  endtask

  // Every link sends a set of data packets, each checked for its line and CLK, within three
  // instants of packets_from
  int packets_before [4];

  function automatic void packets_from();
    for (int link = 0; link < 4; link++)
      packets_before[link] = sink_results(link).data_packets;
  endfunction

  task automatic expect_packets_checked(string when);
    int waited;
    waited = 0;
    for (int link = 0; link < 4; link++)
      while (sink_results(link).data_packets < packets_before[link] + 4 && waited < 3 * 2604) begin
        @(posedge clk_fabric);
        waited++;
      end
    for (int link = 0; link < 4; link++)
      if (sink_results(link).data_packets < packets_before[link] + 4)
        report_error($sformatf("%s: link %0d sent %0d data packets", when, link,
                               sink_results(link).data_packets - packets_before[link]));
  endtask

  // TEST: PTP STEPS
  task automatic run_ptp_step();
    logic [31:0] value;
    longint unsigned leads [2] = '{80, 176};

    // The count wraps through 2^32 during the run, and so does the timestamp of link 0, whose
    // channel status block then restarts early. Link l's lines start l cycles after link 0's, and
    // C alternates from sample to sample.
    link_cs_alternating = 1'b1;
    power_on(64'd89478, 64'h1CED9955 - 64'd50000, 1'b0);
    for (int link = 0; link < 4; link++) begin
      @(posedge clk_video);
      #1;
      source_start(link, 1100, 1'b0, 2200, 1'b0);
    end
    configure_flows();
    configure_links(1'b1);
    ptp_lock();
    fabric_cycles(400);
    start_flows(8'hFF);
    for (int link = 0; link < 4; link++)
      wait_locked(link);
    go_strict(20);
    while (u_ptp.count[31] || u_ptp.count < 32'd12)
      @(posedge clk_fabric);
    expect_window_dropped("across the count wrap");

    // Steps to a time just before an instant, which the PTP time passes while the count aligns
    // or just after. The links stay strict, so the first sets after each step must carry the CLK
    // of an instant that ticked in time.
    foreach (leads[i]) begin
      wait_mid_line();
      u_ptp.set_time(u_ptp.seconds + 1, 64'(next_instant_ns(30'd2000000)) - leads[i] - 64'd8);
      restart_after_step(1'b1);
      packets_from();
      expect_packets_checked($sformatf("after the step to %0d ns before an instant", leads[i]));
    end

    // Backward by 24 frames, so that the newest timestamps stay within reach of the new count,
    // backward by 1.5 s across the wrap, then forward
    u_ptp.step(-64'sd500000);
    restart_after_step();
    expect_audio_resumes(16, "after the short backward step");
    u_ptp.step(-64'sd1500000000);
    restart_after_step();
    expect_audio_resumes(16, "after the long backward step");
    u_ptp.step(64'sd1000000);
    restart_after_step();
    expect_audio_resumes(16, "after the forward step");

    expect_register(MEDIA_STEPS, 32'(3 + $size(leads)), "MEDIA_STEPS");
    read_value(IRQ_STATUS, value);
    if (!value[3])
      report_error("IRQ_STATUS shows no media step");

    // The last 60 us of PTP second 2^48 - 1 and on into second 0 run with no step. The links
    // are off until the PTP time is set again, since the timestamps they would play wrap
    // through 2^32 there.
    wait_mid_line();
    for (int link = 0; link < 4; link++)
      write_link_control(link, 1'b0);
    stop_flows();
    u_ptp.set_time(64'hFFFF_FFFF_FFFF, 64'd999940000);
    losing_samples(60us);
    fabric_cycles(200);
    u_axil.write_ok(MEDIA_STEPS, 32'd0);
    u_axil.write_ok(IRQ_STATUS, 32'h1F);
    while (ptp_seconds != '0)
      @(posedge clk_fabric);
    fabric_cycles(200);
    expect_register(MEDIA_STEPS, 32'd0, "MEDIA_STEPS across the PTP seconds wrap");
    read_value(IRQ_STATUS, value);
    if (value[3])
      report_error("IRQ_STATUS shows a media step across the PTP seconds wrap");

    // PTP lost, and found again 80 ns before an instant with the links kept strict
    u_ptp.set_valid(1'b0);
    media_lost();
    u_scoreboard.forget_all();
    u_scoreboard.uncertain_until = $time + 200us;
    u_scoreboard.relax_all($time + 2us);
    fabric_cycles(500);
    read_value(STATUS, value);
    if (value[0])
      report_error("media count still valid without PTP");
    read_value(IRQ_STATUS, value);
    if (!value[4])
      report_error("IRQ_STATUS shows no PTP loss");
    for (int link = 0; link < 4; link++)
      write_link_control(link, 1'b1);
    wait_mid_line();
    for (int link = 0; link < 4; link++)
      sink_restart(link, 1'b0);
    u_ptp.set_time(u_ptp.seconds + 1, 64'(next_instant_ns(30'd2000000)) - 64'd88);
    ptp_lock();
    start_flows(8'hFF);
    packets_from();
    expect_audio_resumes(16, "after PTP returned");
    expect_packets_checked("after PTP returned");
    stop_flows();
    wait_stream_idle();
    steps_at_packet_boundaries();
    check_parser_counters("PTP steps");
    expect_window_dropped("PTP steps");
  endtask

  // Steps aimed at the cycle before the fourth packet of a set opens, with PTP running at twice
  // the rate. A step reaches the builders about 35 video cycles after the port, and the four
  // links' packets open one cycle apart, so each step meets that cycle on one link if its delay
  // is within a cycle or two of the aim. Three steps cover 31 to 40 cycles. Each lands 400 ns
  // before an instant, just outside the 353 ns in which the media clock holds a step back, so
  // the instant's tick follows the restart while that packet still goes out. An existing packet
  // on the next line leaves room for three audio packets, so that the instant's fourth group
  // must wait a line. The links play silence, whose C alternates, so a group that runs a set
  // ahead shows in each of its packets. Before each step, and after the last, every link must
  // have sent all four groups of its last set.
  task automatic steps_at_packet_boundaries();
    u_ptp.extra_ns = 8;
    for (int delay = 50; delay < 59; delay += 3) begin
      wait_data_packet(0, 1);
      expect_sets_whole();
      video_cycles(delay);
      step_media(40, -400);
      for (int link = 0; link < 4; link++)
        source_override(link, source_line(link) + 1, source_line(link) + 2, 150);
      video_cycles(200);
      for (int link = 0; link < 4; link++)
        sink_restart(link, 1'b0);
      wait_data_packet(0, 1);
    end
    wait_data_packet(0, 1);
    expect_sets_whole();
    u_ptp.extra_ns = 0;
  endtask

  function automatic void expect_sets_whole();
    for (int link = 0; link < 4; link++)
      if (!sink_groups_level(link))
        report_error($sformatf("link %0d: the four groups have not all sent the last set", link));
  endfunction

  task automatic restart_after_step(bit keep_strict = 1'b0);
    stop_flows();
    losing_samples(60us, keep_strict);
    for (int link = 0; link < 4; link++)
      sink_restart(link, 1'b0);
    fabric_cycles(20);
    start_flows(8'hFF);
  endtask

  // RUN
  bit set_up = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("cases=%s", cases));
    verbose = $test$plusargs("verbose");
    for (int link = 0; link < 4; link++) begin
      vin_data[link] = '0;
      vin_valid[link] = 1'b0;
    end
    check_known_answers();
    for (int link = 0; link < 4; link++)
      u_scoreboard.link_offset[link] = link_offsets[link];

    set_up = 1'b1;
  end

  // Each test starts from an initial block of its own once the set-up is done. Verilator builds
  // one function from an initial block with every task that it calls, so a single dispatch
  // made one function of 14.5 MB of C++, which took most of the bench's build time.
  initial begin
    wait (set_up);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "reset_video") begin
      run_reset_alone(1'b1);
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "reset_fabric") begin
      run_reset_alone(1'b0);
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "packet_faults") begin
      run_packet_faults();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "flow_stop") begin
      run_flow_stop();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "hanc") begin
      run_hanc();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "switching") begin
      run_switching();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "line_change") begin
      run_line_change();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "rate_1g5") begin
      run_rate_1g5();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "link_enable") begin
      run_link_enable();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (test == "ptp_step") begin
      run_ptp_step();
      finish_run();
    end
  end

  initial begin
    wait (set_up);
    if (!(test inside {"workload", "reset_video", "reset_fabric", "reset_both", "packet_faults",
                       "flow_stop", "hanc", "switching", "line_change", "rate_1g5", "link_enable",
                       "ptp_step"})) begin
      report_error({"unknown test ", test});
      finish_run();
    end
  end

  // WATCHDOG
  initial begin
    #(watchdog_us * 1us);
    report_error($sformatf("watchdog: %s still running after %0d us", test, watchdog_us));
    finish_run();
  end

  function automatic void finish_run();
    sink_results_t results;
    for (int link = 0; link < 4; link++) begin
      results = sink_results(link);
      $display("link %0d: %0d data and %0d control packets, %0d resent, %0d cut, %0d sets skipped, %0d exact and %0d silent samples, CLK lag %0d to %0d ns",
               link, results.data_packets, results.control_packets, results.resent, results.cuts,
               results.skipped, u_scoreboard.exact[link], u_scoreboard.silent[link], results.lag_min,
               results.lag_max);
    end
    $display("%s: %0d errors at %0t", test, error_count, $time);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
