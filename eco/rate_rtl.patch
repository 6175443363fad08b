--- a/rtl/margam_builder_control.sv
+++ b/rtl/margam_builder_control.sv
@@ -9,12 +9,13 @@
 );
 
   // Packet layout per SMPTE ST 299-1 and ITU-R BT.1365 Annex 1 section 5.
-  // Frame numbering is not used (asx set, AF 0), the sampling rate code is
-  // 48 kHz, all four channels are active and no delay is signalled.
+  // Frame numbering is not used (AF 0), both channel pairs are asynchronous
+  // (asx and asy set) with the 48 kHz rate code, all four channels are
+  // active and no delay is signalled.
   localparam int WORDS = 18;
   localparam logic [7:0] DID_GROUP1 = 8'hE3;
   localparam logic [7:0] DATA_COUNT = 8'd11;
-  localparam logic [7:0] RATE = 8'h01;
+  localparam logic [7:0] RATE = 8'h11;
   localparam logic [7:0] ACTIVE = 8'h0F;
 
   function automatic logic [9:0] anc_word(input logic [7:0] value);
