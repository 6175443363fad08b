// Audio control packet words for the Y stream.
module margam_builder_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       prime,
  input  logic       step,
  input  logic [1:0] group,
  output logic [9:0] word
);

  // Packet layout per SMPTE ST 299-1 and ITU-R BT.1365 Annex 1 section 5.
  // Frame numbering is not used (AF 0), both channel pairs are asynchronous
  // (asx and asy set) with the 48 kHz rate code, all four channels are
  // active and no delay is signalled.
  localparam int WORDS = 18;
  localparam logic [7:0] DID_GROUP1 = 8'hE3;
  localparam logic [7:0] DATA_COUNT = 8'd11;
  localparam logic [7:0] RATE = 8'h11;
  localparam logic [7:0] ACTIVE = 8'h0F;

  function automatic logic [9:0] anc_word(input logic [7:0] value);
    anc_word = {~(^value), ^value, value};
  endfunction

  function automatic logic [9:0] packet_word(input logic [1:0] packet_group, input logic [4:0] index);
    logic [8:0] sum;
    logic [9:0] value;
    sum = 9'd0;
    value = 10'h000;
    for (int k = 0; k < WORDS; k++) begin
      case (k)
        0: value = 10'h000;
        1: value = 10'h3FF;
        2: value = 10'h3FF;
        3: value = anc_word(DID_GROUP1 - {6'd0, packet_group});
        4: value = anc_word(8'd0);
        5: value = anc_word(DATA_COUNT);
        7: value = anc_word(RATE);
        8: value = anc_word(ACTIVE);
        17: value = {~sum[8], sum};
        default: value = anc_word(8'd0);
      endcase
      if (k >= 3 && k < WORDS - 1) begin
        sum = sum + value[8:0];
      end
      if (index == 5'(k)) begin
        packet_word = value;
      end
    end
  endfunction

  logic [4:0] next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= 5'd1;
      word <= 10'h000;
    end else if (prime) begin
      next_index <= 5'd1;
      word <= 10'h000;
    end else if (step && next_index == 5'(WORDS)) begin
      next_index <= 5'd1;
      word <= 10'h000;
    end else if (step) begin
      next_index <= next_index + 5'd1;
      word <= packet_word(group, next_index);
    end
  end

endmodule
