`timescale 1ps / 1ps

module margam_rtl_lockstep_tb;

  // The video clock runs at 6.8 ns here, not 6.734 ns, so that no rising edge of one clock falls
  // within 0.2 ns of the other's. The netlist's flops switch 0.1 ns after their edge and the
  // RTL's at once, so a closer edge lets a crossing take its value a cycle apart in the two runs.
  localparam longint VIDEO_HALF = 3400;
  localparam longint FABRIC_HALF = 4000;
  localparam longint VIDEO_PERIOD = 2 * VIDEO_HALF;
  localparam longint FABRIC_PERIOD = 2 * FABRIC_HALF;
  localparam longint DRIVE_DELAY = 1000;  // inputs change this long after their own rising edge
  localparam longint GUARD = 1500;        // other domain's outputs are not compared this close after its edge
  localparam longint RESET_RELEASE = 8 * FABRIC_PERIOD + 2000;
  localparam int LINKS = 4;
  localparam int SHOWN = 5;               // mismatches printed

  logic clk_video = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_video_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(VIDEO_HALF) clk_video = !clk_video;
  always #(FABRIC_HALF) clk_fabric = !clk_fabric;

  // PORTS
  logic [19:0] vin_data [LINKS];
  logic        vin_valid [LINKS];
  wire  [19:0] vout_data [LINKS];
  wire         vout_valid [LINKS];
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic [47:0] ptp_seconds = '0;
  logic [29:0] ptp_nanoseconds = '0;
  logic        ptp_valid = 1'b0;
  wire         irq;
  wire  [7:0]  scan_out;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      vin_data[link] = '0;
      vin_valid[link] = 1'b0;
    end
  end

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
    .scan_mode       (1'b0),
    .scan_enable     (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // OUTPUT SAMPLES
  // Compared outputs in a fixed order: the eight video ports, then the fabric ports.
  localparam int OUTPUTS = 18;
  localparam int VIDEO_OUTPUTS = 8;

  function automatic string output_name(int index);
    case (index)
      0: return "vout0_data";
      1: return "vout0_valid";
      2: return "vout1_data";
      3: return "vout1_valid";
      4: return "vout2_data";
      5: return "vout2_valid";
      6: return "vout3_data";
      7: return "vout3_valid";
      8: return "s_axis_tready";
      9: return "s_axil_awready";
      10: return "s_axil_wready";
      11: return "s_axil_bresp";
      12: return "s_axil_bvalid";
      13: return "s_axil_arready";
      14: return "s_axil_rdata";
      15: return "s_axil_rresp";
      16: return "s_axil_rvalid";
      default: return "irq";
    endcase
  endfunction

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return 32'(vout_data[0]);
      1: return 32'(vout_valid[0]);
      2: return 32'(vout_data[1]);
      3: return 32'(vout_valid[1]);
      4: return 32'(vout_data[2]);
      5: return 32'(vout_valid[2]);
      6: return 32'(vout_data[3]);
      7: return 32'(vout_valid[3]);
      8: return 32'(s_axis_tready);
      9: return 32'(s_axil_awready);
      10: return 32'(s_axil_wready);
      11: return 32'(s_axil_bresp);
      12: return 32'(s_axil_bvalid);
      13: return 32'(s_axil_arready);
      14: return s_axil_rdata;
      15: return 32'(s_axil_rresp);
      16: return 32'(s_axil_rvalid);
      default: return 32'(irq);
    endcase
  endfunction

  // Icarus cannot read the RTL and Verilator cannot clock the kit's flop models, so the RTL run
  // (RECORD, Verilator) writes every input and every sampled output to a vector file, and the
  // netlist run (Icarus) plays the same inputs at the same times and compares each output.
`ifdef RECORD

  // RTL RUN
  import margam_tb_pkg::media_count;

  int run_cycles = 20000;                 // clk_video cycles after the resets
  bit random_traffic = 1'b1;
  string vector_path = "vectors.txt";
  int vectors;
  bit running = 1'b0;
  longint video_samples = 0;
  longint fabric_samples = 0;

  logic [31:0] random_state = 32'h1F2E3D4C;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random() % 32'(limit));
  endfunction

  // SDI AND PTP SOURCES
  // The bench's sources give lines of 2,200 words with TRS, line numbers, CRC and blanking.
  // Their words are taken DRIVE_DELAY after the edge that makes them, so they reach the block
  // one cycle later than the bench would drive them.
  wire [19:0] source_data [LINKS];
  wire        source_valid [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : sdi
    margam_sdi_source #(.LINK(link)) u_source (
      .clk             (clk_video),
      .data            (source_data[link]),
      .valid           (source_valid[link]),
      .free_c          (),
      .free_y          (),
      .eav             (),
      .has_trs         (),
      .line_index      (),
      .line_number     (),
      .cycles_per_word ()
    );
  end

  wire [47:0] source_seconds;
  wire [29:0] source_nanoseconds;
  wire        source_ptp_valid;

  margam_ptp_source u_ptp (
    .clk             (clk_fabric),
    .ptp_seconds     (source_seconds),
    .ptp_nanoseconds (source_nanoseconds),
    .ptp_valid       (source_ptp_valid)
  );

  // VIDEO INPUTS
  always @(posedge clk_video) begin
    #(DRIVE_DELAY);
    for (int link = 0; link < LINKS; link++) begin
      vin_data[link] = source_data[link];
      vin_valid[link] = source_valid[link];
    end
    $fdisplay(vectors, "V %0d %h %h %h %h %h %h %h %h", $time, vin_data[0], vin_valid[0],
              vin_data[1], vin_valid[1], vin_data[2], vin_valid[2], vin_data[3], vin_valid[3]);
  end

  // REGISTER PORT MASTER
  // Each transfer's handshake is judged from the ready and valid outputs sampled at the falling
  // edge before the rising edge that takes it.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } access_t;

  access_t accesses [$];
  logic sampled_awready = 1'b0;
  logic sampled_wready = 1'b0;
  logic sampled_bvalid = 1'b0;
  logic sampled_arready = 1'b0;
  logic sampled_rvalid = 1'b0;
  logic sampled_tready = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic [1:0] sampled_response = '0;

  always @(negedge clk_fabric) begin
    sampled_awready = s_axil_awready;
    sampled_wready = s_axil_wready;
    sampled_bvalid = s_axil_bvalid;
    sampled_arready = s_axil_arready;
    sampled_rvalid = s_axil_rvalid;
    sampled_rdata = s_axil_rdata;
    sampled_response = s_axil_rresp;
    sampled_tready = s_axis_tready;
  end

  function automatic void write_register(logic [11:0] address, logic [31:0] data);
    accesses.push_back('{write: 1'b1, address: address, data: data, strobe: 4'hF});
  endfunction

  function automatic void read_register(logic [11:0] address);
    accesses.push_back('{write: 1'b0, address: address, data: '0, strobe: 4'h0});
  endfunction

  // Random writes leave the flow entry and the link controls alone, so audio keeps flowing, and
  // the parser, media and link counters, so that their final reads cover the whole run.
  function automatic void random_access();
    logic [11:0] address;
    address = 12'(below(4096)) & 12'hFFC;
    if (below(4) == 0)
      address = 12'(below(4096));
    if (below(2) == 0) begin
      read_register(address);
    end else if ((address < 12'h100 && !(address >= 12'h020 && address < 12'h050)) ||
                 (address >= 12'h200 && address < 12'h400 && address[6:0] >= 7'h20 &&
                  !(address[6:0] >= 7'h40 && address[6:0] < 7'h50)) || address >= 12'h400) begin
      accesses.push_back('{write: 1'b1, address: address, data: random(), strobe: 4'(below(16))});
    end else begin
      read_register(address);
    end
  endfunction

  int access_stage = 0;                   // 0 idle, 1 address and data, 2 response, 3 read address, 4 read data
  int wait_cycles = 0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  access_t current;
  logic [31:0] read_results [$];
  longint writes_done = 0;
  longint reads_done = 0;
  longint error_responses = 0;

  task automatic drive_register_port();
    if (!rst_fabric_n) begin
      access_stage = 0;
    end else begin
      case (access_stage)
        0: begin
          if (wait_cycles > 0) begin
            wait_cycles--;
          end else if (accesses.size() > 0) begin
            current = accesses.pop_front();
            address_done = 1'b0;
            data_done = 1'b0;
            access_stage = current.write ? 1 : 3;
          end
        end
        1: begin
          if (s_axil_awvalid && sampled_awready)
            address_done = 1'b1;
          if (s_axil_wvalid && sampled_wready)
            data_done = 1'b1;
          if (address_done && data_done)
            access_stage = 2;
        end
        2: begin
          if (s_axil_bready && sampled_bvalid) begin
            writes_done++;
            access_stage = 0;
            wait_cycles = below(4);
          end
        end
        3: begin
          if (s_axil_arvalid && sampled_arready)
            access_stage = 4;
        end
        default: begin
          if (s_axil_rready && sampled_rvalid) begin
            reads_done++;
            read_results.push_back(sampled_rdata);
            if (sampled_response != 2'b00)
              error_responses++;
            access_stage = 0;
            wait_cycles = below(4);
          end
        end
      endcase
    end

    // Valid rises at random and is held until its handshake, ready toggles at random
    s_axil_awvalid = access_stage == 1 && !address_done && (s_axil_awvalid || below(3) != 0);
    s_axil_wvalid = access_stage == 1 && !data_done && (s_axil_wvalid || below(3) != 0);
    s_axil_arvalid = access_stage == 3 && (s_axil_arvalid || below(3) != 0);
    s_axil_awaddr = s_axil_awvalid ? current.address : 12'(random());
    s_axil_wdata = s_axil_wvalid ? current.data : random();
    s_axil_wstrb = s_axil_wvalid ? current.strobe : 4'(random());
    s_axil_araddr = s_axil_arvalid ? current.address : 12'(random());
    s_axil_bready = below(4) != 0;
    s_axil_rready = below(4) != 0;
  endtask

  // STREAM MASTER
  // RTP frames of flow 0 (L24, two channels, one frame each) go between frames of random
  // bytes, some of them errored, with random gaps.
  localparam logic [31:0] FLOW_ADDRESS = 32'hEF0A0001;
  localparam logic [15:0] FLOW_PORT = 16'd5004;
  localparam logic [31:0] FLOW_SSRC = 32'h5A17C0DE;
  localparam int FRAME_SAMPLES = 1;
  localparam int LEAD = 1;                // frames between the media count and the packet's first frame

  byte unsigned frame [$];
  byte unsigned outgoing [$];
  byte unsigned pending [$][$];
  bit pending_error [$];
  int position = 0;
  bit frame_error = 1'b0;
  bit sending = 1'b0;
  logic [15:0] sequence_number = 16'd100;
  logic [31:0] last_packet_count = '0;
  longint rtp_frames = 0;
  longint random_frames = 0;
  longint beats = 0;

  function automatic void put16(logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endfunction

  function automatic void queue_rtp(logic [31:0] timestamp);
    int ip_start;
    logic [31:0] sum;
    int udp_length;
    udp_length = 8 + 12 + FRAME_SAMPLES * 2 * 3;
    frame.delete();

    // Ethernet II
    put16(16'h0100);
    put32({8'h5E, 1'b0, FLOW_ADDRESS[22:0]});
    put16(16'h0002);
    put32(32'hC0A80A01);
    put16(16'h0800);

    // IPv4
    ip_start = frame.size();
    put16(16'h4588);
    put16(16'(20 + udp_length));
    put16(sequence_number);
    put16(16'h4000);
    put16(16'h4011);
    put16(16'h0000);
    put32(32'hC0A80A01);
    put32(FLOW_ADDRESS);
    sum = '0;
    for (int i = 0; i < 20; i += 2)
      sum += {16'h0, frame[ip_start + i], frame[ip_start + i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[ip_start + 10] = ~sum[15:8];
    frame[ip_start + 11] = ~sum[7:0];

    // UDP
    put16(16'd5004);
    put16(FLOW_PORT);
    put16(16'(udp_length));
    put16(16'h0000);

    // RTP and L24 payload
    frame.push_back(8'h80);
    frame.push_back(8'd97);
    put16(sequence_number);
    put32(timestamp);
    put32(FLOW_SSRC);
    for (int sample = 0; sample < FRAME_SAMPLES * 2; sample++) begin
      logic [31:0] value;
      value = random();
      frame.push_back(value[23:16]);
      frame.push_back(value[15:8]);
      frame.push_back(value[7:0]);
    end

    sequence_number++;
    pending.push_back(frame);
    pending_error.push_back(1'b0);
    rtp_frames++;
  endfunction

  function automatic void queue_random();
    int length;
    length = 1 + below(120);
    frame.delete();
    for (int i = 0; i < length; i++)
      frame.push_back(8'(random()));
    pending.push_back(frame);
    pending_error.push_back(below(8) == 0);
    random_frames++;
  endfunction

  task automatic drive_stream();
    logic [31:0] count;

    // Packet timing from the PTP time that the block sees
    count = media_count(ptp_seconds, ptp_nanoseconds);
    if (running && ptp_valid && count / FRAME_SAMPLES != last_packet_count / FRAME_SAMPLES) begin
      queue_rtp(count - (count % FRAME_SAMPLES) + LEAD);
      last_packet_count = count;
    end
    if (running && pending.size() < 2 && below(4) == 0)
      queue_random();

    if (!rst_fabric_n) begin
      sending = 1'b0;
    end else begin
      if (s_axis_tvalid && sampled_tready) begin
        beats++;
        if (s_axis_tlast)
          sending = 1'b0;
        else
          position += 8;
      end
      if (!s_axis_tvalid || sampled_tready) begin
        if (!sending && pending.size() > 0) begin
          outgoing = pending.pop_front();
          frame_error = pending_error.pop_front();
          position = 0;
          sending = 1'b1;
        end
        if (sending && below(4) != 0) begin
          s_axis_tdata = '0;
          s_axis_tkeep = '0;
          for (int i = 0; i < 8; i++)
            if (position + i < outgoing.size()) begin
              s_axis_tdata[8 * i +: 8] = outgoing[position + i];
              s_axis_tkeep[i] = 1'b1;
            end
          s_axis_tlast = position + 8 >= outgoing.size();
          s_axis_tuser = s_axis_tlast && frame_error;
          s_axis_tvalid = 1'b1;
        end else begin
          s_axis_tdata = {random(), random()};
          s_axis_tkeep = 8'(random());
          s_axis_tlast = random() % 2 == 0;
          s_axis_tuser = random() % 2 == 0;
          s_axis_tvalid = 1'b0;
        end
      end
    end
  endtask

  // FABRIC INPUTS
  always @(posedge clk_fabric) begin
    #(DRIVE_DELAY);
    drive_register_port();
    drive_stream();
    ptp_seconds = source_seconds;
    ptp_nanoseconds = source_nanoseconds;
    ptp_valid = source_ptp_valid;

    $fdisplay(vectors, "F %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", $time,
              s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tvalid,
              s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
              s_axil_araddr, s_axil_arvalid, s_axil_rready, ptp_seconds, ptp_nanoseconds, ptp_valid);
  end

  // SAMPLES
  task automatic record_sample(string domain);
    string line;
    line = $sformatf("S %0d %s", $time, domain);
    for (int index = 0; index < OUTPUTS; index++)
      line = {line, $sformatf(" %h", output_value(index))};
    $fdisplay(vectors, "%s", line);
  endtask

  always @(negedge clk_video) begin
    if (running) begin
      record_sample("V");
      video_samples++;
    end
  end

  always @(negedge clk_fabric) begin
    if (running) begin
      record_sample("F");
      fabric_samples++;
    end
  end

  // INSERTED PACKETS
  // An inserted word differs from the input word six cycles earlier. An audio packet is counted
  // at its DID, after 000 3FF 3FF in its stream.
  logic [20:0] history [LINKS][7];
  logic [9:0] last_c [LINKS][3];
  logic [9:0] last_y [LINKS][3];
  longint inserted_words [LINKS];
  longint data_packets [LINKS];
  longint control_packets [LINKS];
  longint first_data [LINKS];             // clk_video sample of the first audio data packet

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      inserted_words[link] = 0;
      data_packets[link] = 0;
      control_packets[link] = 0;
      first_data[link] = -1;
      for (int i = 0; i < 7; i++)
        history[link][i] = '0;
      for (int i = 0; i < 3; i++) begin
        last_c[link][i] = '0;
        last_y[link][i] = '0;
      end
    end
  end

  always @(negedge clk_video) begin
    for (int link = 0; link < LINKS; link++) begin
      logic [20:0] delayed;
      logic [9:0] c_word;
      logic [9:0] y_word;
      for (int i = 6; i > 0; i--)
        history[link][i] = history[link][i - 1];
      history[link][0] = {vin_valid[link], vin_data[link]};
      delayed = history[link][6];
      c_word = vout_data[link][19:10];
      y_word = vout_data[link][9:0];
      if (running && vout_valid[link]) begin
        if ({vout_valid[link], vout_data[link]} != delayed)
          inserted_words[link]++;
        if (c_word != delayed[19:10] && last_c[link][2] == 10'h000 && last_c[link][1] == 10'h3FF &&
            last_c[link][0] == 10'h3FF && c_word[7:0] >= 8'hE4 && c_word[7:0] <= 8'hE7) begin
          if (first_data[link] < 0)
            first_data[link] = video_samples;
          data_packets[link]++;
        end
        if (y_word != delayed[9:0] && last_y[link][2] == 10'h000 && last_y[link][1] == 10'h3FF &&
            last_y[link][0] == 10'h3FF && y_word[7:0] >= 8'hE0 && y_word[7:0] <= 8'hE3)
          control_packets[link]++;
        last_c[link][2] = last_c[link][1];
        last_c[link][1] = last_c[link][0];
        last_c[link][0] = c_word;
        last_y[link][2] = last_y[link][1];
        last_y[link][1] = last_y[link][0];
        last_y[link][0] = y_word;
      end
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("vectors=%s", vector_path));
    vectors = $fopen(vector_path, "w");
    if (vectors == 0)
      $fatal(1, "cannot write %s", vector_path);
    $fdisplay(vectors, "R 0 0 0");

    // Both resets released together, away from every clock edge
    #(RESET_RELEASE);
    rst_video_n = 1'b1;
    rst_fabric_n = 1'b1;
    $fdisplay(vectors, "R %0d 1 1", $time);
    running = 1'b1;

    // Links 0 to 2 at 3G, link 3 at 1.5G, lines starting a few words apart
    for (int link = 0; link < LINKS; link++) begin
      repeat (5) @(posedge clk_video);
      case (link)
        0: sdi[0].u_source.start(3, 1'b0, 2200, 1'b0);
        1: sdi[1].u_source.start(3, 1'b0, 2200, 1'b0);
        2: sdi[2].u_source.start(3, 1'b0, 2200, 1'b0);
        default: sdi[3].u_source.start(6, 1'b0, 2200, 1'b1);
      endcase
    end

    // Configuration: interrupts, flow 0, links
    read_register(12'h000);
    read_register(12'h004);
    write_register(12'h010, 32'h0000_001F);
    write_register(12'h104, FLOW_ADDRESS);
    write_register(12'h108, 32'(FLOW_PORT));
    write_register(12'h10C, FLOW_SSRC);
    write_register(12'h100, 32'h0001_0003);
    for (int link = 0; link < LINKS; link++) begin
      write_register(12'h204 + 12'(link * 'h80), 32'h0302_0100);
      write_register(12'h208 + 12'(link * 'h80), 32'h0706_0504);
      write_register(12'h220 + 12'(link * 'h80), 32'h0000_0004);
      write_register(12'h200 + 12'(link * 'h80), 32'h0000_0201 | 32'(link % 2) << 1);
    end
    read_register(12'h008);

    // PTP time a few microseconds in
    repeat (200) @(posedge clk_fabric);
    u_ptp.set_time(48'd1_700_000_123, 64'd999_000_000 + 64'(below(1000)));
    u_ptp.set_valid(1'b1);

    // Random register traffic, and a media step late in the run
    fork
      begin
        while (random_traffic) begin
          @(posedge clk_fabric);
          if (accesses.size() == 0 && below(16) == 0)
            random_access();
        end
      end
      begin
        repeat (run_cycles * 7 / 8) @(posedge clk_video);
        u_ptp.step(64'sd3_000_000);
      end
    join_none

    repeat (run_cycles) @(posedge clk_video);

    // Counters of what went through, read from the RTL
    random_traffic = 1'b0;
    while (accesses.size() > 0 || access_stage != 0)
      @(posedge clk_fabric);
    read_results.delete();
    read_register(12'h020);
    read_register(12'h024);
    read_register(12'h028);
    read_register(12'h02C);
    for (int link = 0; link < LINKS; link++) begin
      read_register(12'h24C + 12'(link * 'h80));
      read_register(12'h240 + 12'(link * 'h80));
      read_register(12'h250 + 12'(link * 'h80));
    end
    read_register(12'h04C);
    while (read_results.size() < 3 * LINKS + 5)
      @(posedge clk_fabric);
    repeat (4) @(posedge clk_fabric);
    running = 1'b0;
    @(posedge clk_video);

    $fdisplay(vectors, "E %0d %0d %0d", $time, video_samples, fabric_samples);
    $fclose(vectors);

    $display("rtl run: %0d clk_video and %0d clk_fabric samples, %0d register writes and %0d reads (%0d error responses)",
             video_samples, fabric_samples, writes_done, reads_done, error_responses);
    $display("rtl run: %0d stream beats, %0d RTP frames of flow 0 and %0d random frames", beats, rtp_frames,
             random_frames);
    $display("rtl run: FRAMES_ACCEPTED %0d, FRAMES_UNMATCHED %0d, FRAMES_MALFORMED %0d, FRAMES_ERRORED %0d",
             read_results[0], read_results[1], read_results[2], read_results[3]);
    for (int link = 0; link < LINKS; link++)
      $display("rtl run: link %0d inserted %0d words, %0d audio data packets from clk_video cycle %0d, %0d control packets; LINK_SENT %0d, LINK_SILENCE %0d, LINK_VIDEO %h",
               link, inserted_words[link], data_packets[link], first_data[link], control_packets[link],
               read_results[4 + 3 * link], read_results[5 + 3 * link], read_results[6 + 3 * link]);
    $display("rtl run: MEDIA_STEPS %0d", read_results[4 + 3 * LINKS]);
    $finish;
  end

`else

  // NETLIST RUN
  string vector_path = "vectors.txt";
  int vectors;
  longint video_cycles = 0;
  longint fabric_cycles = 0;
  longint compared = 0;
  longint skipped = 0;
  longint mismatches = 0;
  bit ended = 1'b0;
  logic [31:0] expected [OUTPUTS];

  // The behavioural SRAMs start unknown and the RTL run's start at zero. Both are cleared so
  // that a read of a word never written gives the same value.
  task automatic clear_memories();
    for (int word = 0; word < 256; word++) begin
      dut.\u_jitter_buffer.u_bank0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank4.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank5.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank6.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_jitter_buffer.u_bank7.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.\u_packet_fifo.u_low.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.\u_packet_fifo.u_high.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
    end
  endtask

  // A domain's outputs are compared at the other clock's falling edge only when its own last
  // rising edge and input change lie at least GUARD before, since the flop models add 0.1 ns.
  function automatic bit settled(bit video, longint now);
    if (video)
      return (now - VIDEO_HALF) % VIDEO_PERIOD >= GUARD;
    return (now - FABRIC_HALF) % FABRIC_PERIOD >= GUARD;
  endfunction

  task automatic compare(logic [7:0] domain, longint now);
    bit video_sample;
    video_sample = domain == "V";
    for (int index = 0; index < OUTPUTS; index++) begin
      bit video_output;
      logic [31:0] seen;
      video_output = index < VIDEO_OUTPUTS;
      if (video_output != video_sample && !settled(video_output, now)) begin
        skipped++;
      end else begin
        compared++;
        seen = output_value(index);
        if (seen !== expected[index]) begin
          mismatches++;
          if (mismatches <= SHOWN && video_sample)
            $display("FAIL rtl_lockstep: %s differs at %0d ps (clk_video sample, rtl %h, netlist %h)",
                     output_name(index), now, expected[index], seen);
          else if (mismatches <= SHOWN)
            $display("FAIL rtl_lockstep: %s differs at %0d ps (clk_fabric sample, rtl %h, netlist %h)",
                     output_name(index), now, expected[index], seen);
        end
      end
    end
  endtask

  initial begin
    logic [7:0] kind;
    longint at;
    int fields;

    void'($value$plusargs("vectors=%s", vector_path));
    vectors = $fopen(vector_path, "r");
    if (vectors == 0) begin
      $display("FAIL rtl_lockstep: no vector file %s", vector_path);
      $fatal(1, "no vectors");
    end
    clear_memories();

    while (!ended && mismatches < 10 * SHOWN) begin
      fields = $fscanf(vectors, "%s %d", kind, at);
      if (fields != 2) begin
        $display("FAIL rtl_lockstep: vector file %s ends without its end line", vector_path);
        $fatal(1, "vector file cut short");
      end
      if (at > $time)
        #(at - $time);
      case (kind)
        "R": begin
          logic video_reset;
          logic fabric_reset;
          fields = $fscanf(vectors, "%h %h", video_reset, fabric_reset);
          rst_video_n = video_reset;
          rst_fabric_n = fabric_reset;
        end
        "V": begin
          logic [19:0] data [LINKS];
          logic valid [LINKS];
          fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h", data[0], valid[0], data[1], valid[1],
                           data[2], valid[2], data[3], valid[3]);
          for (int link = 0; link < LINKS; link++) begin
            vin_data[link] = data[link];
            vin_valid[link] = valid[link];
          end
        end
        "F": begin
          fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                           s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tvalid,
                           s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid,
                           s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_rready, ptp_seconds,
                           ptp_nanoseconds, ptp_valid);
        end
        "S": begin
          logic [7:0] domain;
          fields = $fscanf(vectors, "%s", domain);
          for (int index = 0; index < OUTPUTS; index++)
            fields = $fscanf(vectors, "%h", expected[index]);
          if (domain == "V")
            video_cycles++;
          else
            fabric_cycles++;
          compare(domain, $time);
        end
        "E": begin
          longint video_expected;
          longint fabric_expected;
          fields = $fscanf(vectors, "%d %d", video_expected, fabric_expected);
          if (video_expected != video_cycles || fabric_expected != fabric_cycles) begin
            $display("FAIL rtl_lockstep: %0d and %0d samples read, the RTL run wrote %0d and %0d",
                     video_cycles, fabric_cycles, video_expected, fabric_expected);
            $fatal(1, "vector file damaged");
          end
          ended = 1'b1;
        end
        default: begin
          $display("FAIL rtl_lockstep: unknown vector line %s at %0d ps", kind, at);
          $fatal(1, "vector file damaged");
        end
      endcase
    end

    $display("netlist run: %0d output values compared, %0d skipped near the other clock's edge",
             compared, skipped);
    if (mismatches > 0 || video_cycles == 0) begin
      $display("FAIL rtl_lockstep: %0d output values differ%s", mismatches,
               ended ? "" : ", run stopped early");
      $fatal(1, "netlist differs from the RTL");
    end
    $display("PASS rtl_lockstep: %0d outputs equal over %0d clk_video cycles (and %0d clk_fabric cycles)",
             OUTPUTS, video_cycles, fabric_cycles);
    $finish;
  end

`endif

endmodule

`ifdef RECORD

// The kit's model of this clock gate clocks its latch through specify-block signals, which are
// left undriven when the specify block is ignored, so the RTL run uses this model of the same
// function.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

endmodule

`endif
