// Reset synchronizer, asserted at once or on the clock and released after two clocks.
module margam_reset_sync (
  input  logic clk,
  input  logic rst_in_n,                       // asserts the output at once
  input  logic rst_clocked_n,                  // asserts the output on the clock
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= rst_clocked_n;
      stage_last <= stage_first;
    end
  end

  // The pin drives the reset directly in scan so that shift and capture control it
  assign rst_out_n = scan_mode ? rst_in_n : stage_last;

endmodule
