--- a/tb/margam_tb_pkg.sv
+++ b/tb/margam_tb_pkg.sv
@@ -169,7 +169,8 @@
   endfunction
 
   // CONTROL PACKET
-  // Contents are fixed: no frame numbering, 48 kHz asynchronous, four channels active, no delay.
+  // Contents are fixed: no frame numbering, both channel pairs 48 kHz asynchronous, four channels
+  // active, no delay.
   function automatic void encode_control_packet(int group, output logic [9:0] words []);
     words = new[CONTROL_PACKET_WORDS];
     words[0] = 10'h000;
@@ -180,7 +181,7 @@
     words[5] = anc_word(8'd11);
     for (int i = 6; i < 17; i++)
       words[i] = anc_word(8'h00);
-    words[7] = anc_word(8'h01);
+    words[7] = anc_word(8'h11);
     words[8] = anc_word(8'h0F);
     words[17] = anc_checksum(words, 3, 16);
   endfunction
--- a/tb/margam_sdi_sink.sv
+++ b/tb/margam_sdi_sink.sv
@@ -79,6 +79,13 @@
   logic [31:0] last_instant [4];
   bit last_known [4];
   int last_dbn [4];
+  int rate_checked [4];
+  int checksum_checked [4];
+
+  // RATE and CS words of the control packet as the interface note gives them, kept apart from
+  // the encoder so that one slip cannot hide in both
+  localparam logic [9:0] CONTROL_RATE = 10'h211;
+  localparam logic [9:0] CONTROL_CHECKSUM [4] = '{10'h10E, 10'h20D, 10'h20C, 10'h10B};
 
   // After a link enable or a video reset no set from before it may be sent
   bit fresh_only = 1'b0;
@@ -126,6 +133,10 @@
         line_control[i][group] = 0;
       end
     end
+    for (int group = 0; group < 4; group++) begin
+      rate_checked[group] = 0;
+      checksum_checked[group] = 0;
+    end
     for (int stream = 0; stream < 2; stream++) begin
       capturing[stream] = 1'b0;
       captured_count[stream] = 0;
@@ -311,6 +322,14 @@
 
     control_packets++;
     group = control_group(words[3]);
+    rate_checked[group - 1]++;
+    if (words[7] != CONTROL_RATE)
+      report_error($sformatf("%s line %0d: group %0d control packet RATE word is 0x%03h, expected 0x%03h",
+                             where(), number, group, words[7], CONTROL_RATE));
+    checksum_checked[group - 1]++;
+    if (words[17] != CONTROL_CHECKSUM[group - 1])
+      report_error($sformatf("%s line %0d: group %0d control packet checksum word is 0x%03h, expected 0x%03h",
+                             where(), number, group, words[17], CONTROL_CHECKSUM[group - 1]));
     encode_control_packet(group, expected);
     for (int i = 0; i < CONTROL_PACKET_WORDS; i++)
       if (words[i] != expected[i]) begin
--- a/tb/margam_tb.sv
+++ b/tb/margam_tb.sv
@@ -477,9 +477,22 @@
     return results;
   endfunction
 
+  // Control packets whose RATE and CS words a sink compared, by group
+  function automatic int sink_control_checked(int link, int group, bit checksum);
+    case (link)
+      0: return checksum ? g_link[0].u_sink.checksum_checked[group] : g_link[0].u_sink.rate_checked[group];
+      1: return checksum ? g_link[1].u_sink.checksum_checked[group] : g_link[1].u_sink.rate_checked[group];
+      2: return checksum ? g_link[2].u_sink.checksum_checked[group] : g_link[2].u_sink.rate_checked[group];
+      default: return checksum ? g_link[3].u_sink.checksum_checked[group] : g_link[3].u_sink.rate_checked[group];
+    endcase
+  endfunction
+
   // KNOWN-ANSWER VECTORS
-  // Every value of a file lands in one entry; the all-ones pattern marks the end.
+  // Every value of a file lands in one entry; the all-ones pattern marks the end. The files are
+  // read from tests/cases, or from the folder that +cases names, which a patched copy of the
+  // project uses for its own vectors.
   logic [51:0] vectors [16384];
+  string cases = "tests/cases";
 
   function automatic int load_vectors(string path, int columns);
     int handle;
@@ -517,7 +530,7 @@
 
     // data packets: group dbn clk mpf subframe x4 word x31
     failures = 0;
-    rows = load_vectors("tests/cases/st299_data_packets.hex", 39);
+    rows = load_vectors({cases, "/st299_data_packets.hex"}, 39);
     if (rows > 0 && rows < 16)
       report_error("fewer than 16 data packet vectors");
     for (int row = 0; row < rows; row++) begin
@@ -545,7 +558,7 @@
 
     // control packets: group word x18
     failures = 0;
-    rows = load_vectors("tests/cases/st299_control_packets.hex", 19);
+    rows = load_vectors({cases, "/st299_control_packets.hex"}, 19);
     for (int row = 0; row < rows; row++) begin
       at = row * 19;
       encode_control_packet(int'(vectors[at]), words);
@@ -558,7 +571,7 @@
 
     // payload: format bytes timestamp subframe
     failures = 0;
-    rows = load_vectors("tests/cases/payload_vectors.hex", 4);
+    rows = load_vectors({cases, "/payload_vectors.hex"}, 4);
     for (int row = 0; row < rows; row++) begin
       at = row * 4;
       if (payload_subframe(int'(vectors[at]), 32'(vectors[at + 1]), 32'(vectors[at + 2])) != 32'(vectors[at + 3]))
@@ -569,7 +582,7 @@
 
     // media count: seconds nanoseconds count next_instant
     failures = 0;
-    rows = load_vectors("tests/cases/media_count.hex", 4);
+    rows = load_vectors({cases, "/media_count.hex"}, 4);
     for (int row = 0; row < rows; row++) begin
       at = row * 4;
       if (media_count(48'(vectors[at]), 30'(vectors[at + 1])) != 32'(vectors[at + 2]) ||
@@ -956,6 +969,8 @@
     longint changed;
     sink_results_t results;
     int latency;
+    int control_checked;
+    int control_least;
 
     u_flows.format[3] = FORMAT_AM824;
     bring_up(1'b0, 2200, 1'b0, 1100);
@@ -1000,6 +1015,19 @@
     $display("FIGURE video_latency_cycles %0d", latency);
     $display("FIGURE embedded_channels %0d", u_scoreboard.channels_seen());
     $display("FIGURE rtp_flows %0d", u_scoreboard.flows_seen());
+
+    // control packets compared, and the fewest for any one link, group and field
+    control_checked = 0;
+    control_least = -1;
+    for (int link = 0; link < 4; link++)
+      for (int group = 0; group < 4; group++) begin
+        control_checked += sink_control_checked(link, group, 1'b0);
+        for (int field = 0; field < 2; field++)
+          if (control_least < 0 || sink_control_checked(link, group, field[0]) < control_least)
+            control_least = sink_control_checked(link, group, field[0]);
+      end
+    $display("FIGURE control_packets_checked %0d", control_checked);
+    $display("FIGURE control_checked_least %0d", control_least);
     if (u_scoreboard.channels_seen() != 64 || u_scoreboard.flows_seen() != 8)
       report_error("workload did not embed every channel of every flow");
   endtask
@@ -1788,6 +1816,7 @@
       void'($urandom(seed));
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("errors=%d", error_limit));
+    void'($value$plusargs("cases=%s", cases));
     verbose = $test$plusargs("verbose");
     for (int link = 0; link < 4; link++) begin
       vin_data[link] = '0;
